// Lane free list: a stack of chunk numbers in a register file with a cached top.
module smb_lane_free_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       refill_enable,
  input  logic       spill_enable,

  input  logic [1:0] pops,
  output logic [7:0] chunk0,
  output logic [7:0] chunk1,
  output logic       has_one,
  output logic       has_two,

  input  logic       push,
  input  logic [7:0] push_chunk,

  output logic       primed,
  output logic       idle
);

  localparam int WORDS = smb_pkg::CHUNKS / 8;

  // LOAD
  logic [5:0]  load_word;
  logic        loading;
  logic [63:0] load_data;

  // STACK IN MEMORY
  logic [5:0]  stack_words;
  logic        refill;
  logic        refill_landing;
  logic        spill;
  logic [63:0] spill_data;
  logic [63:0] memory_read_data;

  // CACHE
  // Sixteen entries in two halves. The cached stack starts on a half
  // boundary, so whole words move between the cache and the memory.
  logic [7:0]  entry [16];
  logic        base_half;
  logic [4:0]  cache_count;
  logic [3:0]  top;
  logic [8:0]  free_count;

  assign loading = load_word != 6'(WORDS);
  assign top = {base_half ^ cache_count[3], cache_count[2:0]};
  assign chunk0 = entry[top - 4'd1];
  assign chunk1 = entry[top - 4'd2];
  assign has_one = free_count != '0;
  assign has_two = free_count > 9'd1;

  // MEMORY TRAFFIC
  assign refill = refill_enable && !loading && !refill_landing && cache_count <= 5'd8 && stack_words != '0;
  assign spill = spill_enable && !refill_landing && cache_count >= 5'd9;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      load_data[8*j +: 8] = {load_word[4:0], 3'(j)};
      spill_data[8*j +: 8] = entry[{base_half, 3'(j)}];
    end
  end

  smb_sram_64x64 u_memory (
    .clk           (clk),
    .read_enable   (refill),
    .read_address  (stack_words - 6'd1),
    .read_data     (memory_read_data),
    .write_enable  (loading || spill),
    .write_address (loading ? load_word : stack_words),
    .write_data    (loading ? load_data : spill_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_word <= '0;
      stack_words <= '0;
      refill_landing <= 1'b0;
      base_half <= 1'b0;
      cache_count <= '0;
      free_count <= 9'(smb_pkg::CHUNKS);
    end else begin
      if (loading) begin
        load_word <= load_word + 6'd1;
      end
      stack_words <= stack_words + 6'(loading || spill) - 6'(refill);
      refill_landing <= refill;
      base_half <= base_half ^ refill_landing ^ spill;
      cache_count <= cache_count - 5'(pops) + 5'(push) + (refill_landing ? 5'd8 : 5'd0) - (spill ? 5'd8 : 5'd0);
      free_count <= free_count - 9'(pops) + 9'(push);
    end
  end

  // CACHE ENTRIES
  // A refill lands below the cached entries, in the half that is free.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (refill_landing && 1'(i / 8) != base_half) begin
        entry[i] <= memory_read_data[8*(i%8) +: 8];
      end else if (push && 4'(i) == top) begin
        entry[i] <= push_chunk;
      end
    end
  end

  assign primed = !loading && !refill_landing && (cache_count >= 5'd9 || stack_words == '0);
  assign idle = !refill && !refill_landing;

endmodule

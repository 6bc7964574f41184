// Counts the set bits below each position of a vector, saturating, as a parallel prefix.
module smb_distributor_rank #(
  parameter int WIDTH = 32,
  parameter int LIMIT = 4
) (
  input  logic [WIDTH-1:0] bits,
  output logic [LIMIT-1:0] below [WIDTH],  // bit k: at least k+1 set bits below this position
  output logic [LIMIT-1:0] total           // bit k: at least k+1 set bits in all
);

  localparam int LEVELS = $clog2(WIDTH);

  // Counts are thermometer codes, so adding two of them is one AND-OR level per bit.
  function automatic logic [LIMIT-1:0] add_counts(input logic [LIMIT-1:0] left, input logic [LIMIT-1:0] right);
    logic [LIMIT-1:0] sum;
    for (int count = 1; count <= LIMIT; count++) begin
      sum[count-1] = left[count-1] | right[count-1];
      for (int part = 1; part < count; part++) begin
        sum[count-1] = sum[count-1] | (left[part-1] & right[count-part-1]);
      end
    end
    return sum;
  endfunction

  // KOGGE-STONE PREFIX
  logic [LIMIT-1:0] leaf [WIDTH];
  logic [LIMIT-1:0] inclusive [WIDTH];

  for (genvar position = 0; position < WIDTH; position++) begin : g_leaf
    assign leaf[position] = LIMIT'(bits[position]);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [LIMIT-1:0] node [WIDTH];
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      logic [LIMIT-1:0] here;
      logic [LIMIT-1:0] there;
      if (level == 0) begin : g_first
        assign here = leaf[position];
        if (position >= 1) begin : g_far
          assign there = leaf[position-1];
        end else begin : g_edge
          assign there = '0;
        end
      end else begin : g_next
        assign here = g_level[level-1].node[position];
        if (position >= (1 << level)) begin : g_far
          assign there = g_level[level-1].node[position - (1 << level)];
        end else begin : g_edge
          assign there = '0;
        end
      end
      assign node[position] = add_counts(here, there);
    end
  end

  for (genvar position = 0; position < WIDTH; position++) begin : g_inclusive
    assign inclusive[position] = g_level[LEVELS-1].node[position];
  end

  // EXCLUSIVE COUNTS
  assign below[0] = '0;
  for (genvar position = 1; position < WIDTH; position++) begin : g_below
    assign below[position] = inclusive[position-1];
  end
  assign total = inclusive[WIDTH-1];

endmodule

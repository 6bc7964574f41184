// Shifting beat buffer with a registered ready at a chain input.
module smb_chain_fifo #(
  parameter int WIDTH = 22,
  parameter int DEPTH = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [WIDTH-1:0]              in_data,
  input  logic                          pop,
  output logic [$clog2(DEPTH+1)-1:0]    count,
  output logic [DEPTH-1:0][WIDTH-1:0]   slot_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  push;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] push_slot;
  logic [DEPTH-1:0]      shift;
  logic [DEPTH-1:0]      load;

  // OCCUPANCY
  assign push = in_valid & in_ready;
  assign count_next = pop ? count + COUNT_BITS'(push) - COUNT_BITS'(1) : count + COUNT_BITS'(push);
  assign push_slot = count - COUNT_BITS'(pop);

  // Ready is taken from the next count so that it leaves a flop, because the
  // sender sits in another partition at the end of a long wire.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next < COUNT_BITS'(DEPTH);
    end
  end

  // SLOTS
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic             gated_clk;
    logic [WIDTH-1:0] slot_next;
    logic [WIDTH-1:0] slot_q;

    if (k == DEPTH - 1) begin : g_top
      assign shift[k] = 1'b0;
    end else begin : g_inner
      assign shift[k] = pop && count > COUNT_BITS'(k + 1);
    end

    // The data select leaves the pop out, which is late. A slot below the
    // count only loads by shifting, and the top one only by a push.
    assign load[k] = shift[k] || (push && push_slot == COUNT_BITS'(k));

    if (k == DEPTH - 1) begin : g_top_data
      assign slot_next = in_data;
    end else begin : g_inner_data
      assign slot_next = count > COUNT_BITS'(k + 1) ? slot_data[k+1] : in_data;
    end

    smb_clock_gate u_gate (
      .clk        (clk),
      .enable     (load[k]),
      .test_enable(test_mode),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot_q <= slot_next;
    end

    assign slot_data[k] = slot_q;
  end

endmodule

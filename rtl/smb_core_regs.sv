// Core-domain registers served through the request and acknowledge crossing.
module smb_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // CROSSING FROM THE AXI DOMAIN
  input  logic        request,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,

  // EVENTS
  input  logic [15:0] lane_drop,
  input  logic        window_taken
);

  localparam logic [9:0] WORD_SCRATCH = 10'h004;
  localparam logic [9:0] WORD_WINDOWS = 10'h005;
  localparam logic [9:0] WORD_OVERFLOW = 10'h006;
  localparam logic [5:0] WORD_DROPS_BLOCK = 6'h01;  // 0x040 to 0x07C

  // HANDSHAKE
  logic request_sync;
  logic acknowledge_reg;
  logic access;

  smb_sync2 u_sync_request (
    .clk     (clk),
    .data_in (request),
    .data_out(request_sync)
  );

  assign access = request_sync & ~acknowledge_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_reg <= 1'b0;
    end else begin
      acknowledge_reg <= request_sync;
    end
  end

  // The core clock can stop in reset, so the reset gates the acknowledge directly.
  assign acknowledge = acknowledge_reg & rst_n;

  // DECODE
  logic [9:0] word;
  logic       unused_byte_offset;
  logic       hit_scratch;
  logic       hit_windows;
  logic       hit_overflow;
  logic       hit_drops;

  assign word = address[11:2];
  assign unused_byte_offset = ^address[1:0];
  assign hit_scratch = word == WORD_SCRATCH;
  assign hit_windows = word == WORD_WINDOWS;
  assign hit_overflow = word == WORD_OVERFLOW;
  assign hit_drops = word[9:4] == WORD_DROPS_BLOCK;

  // SCRATCH
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access & write & hit_scratch) begin
      scratch <= write_data;
    end
  end

  // WINDOWS
  logic [31:0] windows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows <= '0;
    end else if (window_taken) begin
      windows <= windows + 32'd1;
    end
  end

  // OVERFLOW
  // A drop in the cycle of a clearing write sets the flag again, so the drop is never lost.
  logic [15:0] overflow;
  logic [15:0] overflow_clear;

  assign overflow_clear = (access & write & hit_overflow) ? write_data[15:0] : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= '0;
    end else begin
      overflow <= (overflow & ~overflow_clear) | lane_drop;
    end
  end

  // DROPS
  // A write clears the count, and a drop in the clearing cycle counts from zero, so the drop is never lost.
  logic [15:0] drops [16];
  logic        drops_write;

  assign drops_write = access & write & hit_drops;

  for (genvar lane = 0; lane < 16; lane++) begin : g_drops
    logic clear;

    assign clear = drops_write & (word[3:0] == 4'(lane));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drops[lane] <= '0;
      end else if (clear) begin
        drops[lane] <= {15'd0, lane_drop[lane]};
      end else if (lane_drop[lane] & (drops[lane] != 16'hFFFF)) begin
        drops[lane] <= drops[lane] + 16'd1;
      end
    end
  end

  // READ AND ANSWER
  // The answer registers hold still until the next access, so they have no reset.
  logic [31:0] read_value;

  always_comb begin
    if (hit_scratch) begin
      read_value = scratch;
    end else if (hit_windows) begin
      read_value = windows;
    end else if (hit_overflow) begin
      read_value = {16'd0, overflow};
    end else if (hit_drops) begin
      read_value = {16'd0, drops[word[3:0]]};
    end else begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= write ? 32'd0 : read_value;
      error <= ~(hit_scratch | hit_windows | hit_overflow | hit_drops);
    end
  end

endmodule

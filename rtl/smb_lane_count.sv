// Count pass: reads every row's entry count in order for the count chain.
module smb_lane_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,

  output logic [6:0]  row,
  input  logic        row_valid,

  input  logic        port_free,
  output logic        table_read,
  input  logic [10:0] read_count,

  output logic        cnt_valid,
  output logic [10:0] cnt_value,
  input  logic        cnt_ready,

  output logic        finished
);

  logic        rows_done;
  logic        pending;          // a count is captured this cycle
  logic        pending_zero;     // for a row with no entries
  logic        issue;
  logic [10:0] arriving;
  logic        second_valid;
  logic [10:0] second_value;
  logic        dequeue;

  // ISSUE
  // At most two counts are queued or in flight, so the queue never
  // overflows whatever cnt_ready does.
  assign issue = active && !rows_done && 2'(cnt_valid) + 2'(second_valid) + 2'(pending) <= 2'd1 && (!row_valid || port_free);
  assign table_read = issue && row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      row <= '0;
      rows_done <= 1'b0;
      pending <= 1'b0;
      pending_zero <= 1'b0;
    end else begin
      pending <= issue;
      pending_zero <= !row_valid;
      if (issue) begin
        row <= row + 7'd1;
        rows_done <= row == 7'(smb_pkg::LANE_ROWS - 1);
      end
    end
  end

  // QUEUE
  assign arriving = pending_zero ? '0 : read_count;
  assign dequeue = cnt_valid && cnt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_valid <= 1'b0;
      cnt_value <= '0;
      second_valid <= 1'b0;
      second_value <= '0;
    end else begin
      if (dequeue) begin
        cnt_valid <= second_valid || pending;
        cnt_value <= second_valid ? second_value : arriving;
        second_valid <= second_valid && pending;
        second_value <= arriving;
      end else if (pending) begin
        cnt_valid <= 1'b1;
        second_valid <= cnt_valid;
        if (!cnt_valid) begin
          cnt_value <= arriving;
        end else begin
          second_value <= arriving;
        end
      end
    end
  end

  assign finished = rows_done && !pending;

endmodule

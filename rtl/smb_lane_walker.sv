// Compaction walker: reads each row's chunks in order and frees them.
module smb_lane_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,

  output logic [6:0]  row,
  input  logic        row_valid,

  output logic        table_read,
  input  logic [7:0]  read_head,
  input  logic [10:0] read_count,

  output logic        chunk_read,
  output logic [7:0]  chunk_address,
  input  logic [7:0]  chunk_next,

  output logic        push,
  output logic [7:0]  push_chunk,

  input  logic [4:0]  room,
  output logic        issue,
  output logic [2:0]  issue_count,
  output logic        issue_last,
  output logic        issue_empty,

  output logic        finished
);

  typedef enum logic [1:0] {
    ROW,
    STATE,
    CHUNK,
    DONE
  } step_t;

  step_t       step;
  logic [10:0] remaining;
  logic [7:0]  pointer;
  logic        data_back;            // chunk data arrives this cycle
  logic        successor_pending;    // last chunk read last cycle
  logic        last_chunk;
  logic        advance;

  // ISSUE
  assign last_chunk = remaining <= 11'd4;
  assign chunk_address = data_back ? chunk_next : pointer;

  always_comb begin
    table_read = 1'b0;
    chunk_read = 1'b0;
    issue = 1'b0;
    issue_count = 3'd1;
    issue_last = 1'b1;
    issue_empty = 1'b0;
    advance = 1'b0;
    case (active ? step : DONE)
      ROW: begin
        if (!row_valid) begin
          issue = room != '0;
          issue_empty = 1'b1;
          advance = issue;
        end else begin
          table_read = 1'b1;
        end
      end
      CHUNK: begin
        issue_count = last_chunk ? remaining[2:0] : 3'd4;
        issue_last = last_chunk;
        chunk_read = room >= 5'(issue_count);
        issue = chunk_read;
        advance = chunk_read && last_chunk;
      end
      default: begin
      end
    endcase
  end

  // FREEING
  // Each chunk is freed when it is read. The unused successor is the next
  // field of the row's last chunk, freed in the cycle its data returns.
  assign push = chunk_read || successor_pending;
  assign push_chunk = successor_pending ? chunk_next : chunk_address;

  // STEPS
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      step <= ROW;
      row <= '0;
      data_back <= 1'b0;
      successor_pending <= 1'b0;
    end else begin
      data_back <= chunk_read;
      successor_pending <= chunk_read && last_chunk;
      case (step)
        ROW: begin
          if (table_read) begin
            step <= STATE;
          end
        end
        STATE: begin
          step <= CHUNK;
        end
        default: begin
        end
      endcase
      if (advance) begin
        row <= row + 7'd1;
        step <= row == 7'(smb_pkg::LANE_ROWS - 1) ? DONE : ROW;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == STATE) begin
      remaining <= read_count;
      pointer <= read_head;
    end else begin
      if (chunk_read) begin
        remaining <= remaining - 11'(issue_count);
      end
      if (data_back) begin
        pointer <= chunk_next;
      end
    end
  end

  assign finished = step == DONE && !successor_pending;

endmodule

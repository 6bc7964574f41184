// One insert lane with its row table, chunk store, free list and compaction.
module smb_lane
  import smb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_index,

  input  logic [3:0]   ins_valid,
  input  logic [255:0] ins_data,
  input  logic         ins_last,
  output logic         crd_return,

  output logic         sts_drop,
  output logic         sts_done,

  output logic [3:0]   col_run,
  output logic         col_ends,
  output logic [255:0] col_data,
  output logic [3:0]   col_empty,
  input  logic [2:0]   col_take,

  output logic         cnt_valid,
  output logic [10:0]  cnt_value,
  input  logic         cnt_ready,

  input  logic         test_mode
);

  typedef enum logic [1:0] {
    FILL,
    INSERT,
    COMPACT
  } phase_t;

  phase_t       phase;
  logic         last_seen;
  logic         start_compact;
  logic         end_compact;
  logic [2:0]   credits_left;
  logic         give_credit;
  logic [LANE_ROWS-1:0] row_valid;

  // INPUT BUFFER
  logic         buffer_not_empty;
  logic [59:0]  buffer_head;
  logic         pop;

  smb_lane_input_buffer u_input_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .lane_index  (lane_index),
    .ins_valid   (ins_valid),
    .ins_data    (ins_data),
    .pop         (pop),
    .not_empty   (buffer_not_empty),
    .head_record (buffer_head)
  );

  // INSERT PIPELINE
  logic [6:0]   insert_lookup_row;
  logic         insert_table_read;
  logic [6:0]   insert_read_address;
  logic         table_write;
  logic [6:0]   table_write_address;
  logic [63:0]  table_write_data;
  logic [63:0]  table_read_data;
  logic [3:0]   insert_chunk_write;
  logic [7:0]   insert_chunk_address;
  logic [63:0]  insert_chunk_word;
  logic [7:0]   free_chunk0;
  logic [7:0]   free_chunk1;
  logic         free_has_one;
  logic         free_has_two;
  logic [1:0]   free_pops;
  logic         insert_busy;
  logic         lookup_valid;

  smb_lane_insert u_insert (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .enable              (phase == INSERT),
    .head_valid          (buffer_not_empty),
    .head_record         (buffer_head),
    .pop                 (pop),
    .lookup_row          (insert_lookup_row),
    .lookup_valid        (lookup_valid),
    .table_read          (insert_table_read),
    .table_read_address  (insert_read_address),
    .table_read_data     (table_read_data[36:0]),
    .table_write         (table_write),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .chunk_write         (insert_chunk_write),
    .chunk_address       (insert_chunk_address),
    .chunk_word          (insert_chunk_word),
    .free_chunk0         (free_chunk0),
    .free_chunk1         (free_chunk1),
    .free_has_one        (free_has_one),
    .free_has_two        (free_has_two),
    .free_pops           (free_pops),
    .busy                (insert_busy),
    .drop                (sts_drop)
  );

  // WALKER
  logic [6:0]   walk_row;
  logic         walk_table_read;
  logic         walk_chunk_read;
  logic [7:0]   walk_chunk_address;
  logic [7:0]   chunk_next;
  logic         walk_push;
  logic [7:0]   walk_push_chunk;
  logic [4:0]   stage_room;
  logic         stage_issue;
  logic [2:0]   stage_issue_count;
  logic         stage_issue_last;
  logic         stage_issue_empty;
  logic         walk_finished;
  logic [255:0] chunk_read_data;

  smb_lane_walker u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .active        (phase == COMPACT),
    .row           (walk_row),
    .row_valid     (row_valid[walk_row]),
    .table_read    (walk_table_read),
    .read_head     (table_read_data[36:29]),
    .read_count    (table_read_data[10:0]),
    .chunk_read    (walk_chunk_read),
    .chunk_address (walk_chunk_address),
    .chunk_next    (chunk_next),
    .push          (walk_push),
    .push_chunk    (walk_push_chunk),
    .room          (stage_room),
    .issue         (stage_issue),
    .issue_count   (stage_issue_count),
    .issue_last    (stage_issue_last),
    .issue_empty   (stage_issue_empty),
    .finished      (walk_finished)
  );

  // COUNT PASS
  logic [6:0]   count_row;
  logic         count_table_read;
  logic         count_finished;

  smb_lane_count u_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .active     (phase == COMPACT),
    .row        (count_row),
    .row_valid  (row_valid[count_row]),
    .port_free  (!walk_table_read),
    .table_read (count_table_read),
    .read_count (table_read_data[10:0]),
    .cnt_valid  (cnt_valid),
    .cnt_value  (cnt_value),
    .cnt_ready  (cnt_ready),
    .finished   (count_finished)
  );

  // ROW TABLE
  // The insert pipeline owns the read port while inserting, the walker and
  // the count pass share it while compacting.
  logic [6:0]   table_read_address;

  assign lookup_valid = row_valid[insert_lookup_row];
  assign table_read_address = insert_table_read ? insert_read_address : (walk_table_read ? walk_row : count_row);

  smb_sram_128x64 u_row_table (
    .clk           (clk),
    .read_enable   (insert_table_read || walk_table_read || count_table_read),
    .read_address  (table_read_address),
    .read_data     (table_read_data),
    .write_enable  (table_write),
    .write_address (table_write_address),
    .write_data    (table_write_data)
  );

  // CHUNK STORE
  for (genvar i = 0; i < 4; i++) begin : g_chunk
    smb_sram_256x64 u_chunk (
      .clk        (clk),
      .enable     (insert_chunk_write[i] || walk_chunk_read),
      .write      (insert_chunk_write[i]),
      .address    (phase == COMPACT ? walk_chunk_address : insert_chunk_address),
      .write_data (insert_chunk_word),
      .read_data  (chunk_read_data[64*i +: 64])
    );
  end

  assign chunk_next = chunk_read_data[28:21];

  // FREE LIST
  logic         free_primed;
  logic         free_idle;

  smb_lane_free_list u_free_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .refill_enable (phase != COMPACT),
    .spill_enable  (phase == COMPACT),
    .pops          (free_pops),
    .chunk0        (free_chunk0),
    .chunk1        (free_chunk1),
    .has_one       (free_has_one),
    .has_two       (free_has_two),
    .push          (walk_push),
    .push_chunk    (walk_push_chunk),
    .primed        (free_primed),
    .idle          (free_idle)
  );

  // OUTPUT STAGING
  smb_lane_staging u_staging (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .issue       (stage_issue),
    .issue_count (stage_issue_count),
    .issue_last  (stage_issue_last),
    .issue_empty (stage_issue_empty),
    .chunk_data  (chunk_read_data),
    .room        (stage_room),
    .col_run     (col_run),
    .col_ends    (col_ends),
    .col_data    (col_data),
    .col_empty   (col_empty),
    .col_take    (col_take)
  );

  // PHASES
  // Compaction waits until the last row-table write has landed and the
  // free list has no refill in flight.
  assign start_compact = phase == INSERT && last_seen && !buffer_not_empty && !insert_busy && free_idle;
  assign end_compact = phase == COMPACT && walk_finished && count_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= FILL;
      last_seen <= 1'b0;
      sts_done <= 1'b0;
    end else begin
      case (phase)
        FILL: begin
          if (free_primed) begin
            phase <= INSERT;
          end
        end
        INSERT: begin
          if (start_compact) begin
            phase <= COMPACT;
          end
        end
        default: begin
          if (end_compact) begin
            phase <= FILL;
          end
        end
      endcase
      last_seen <= ins_last || (last_seen && !start_compact);
      sts_done <= end_compact;
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n || end_compact) begin
      row_valid <= '0;
    end else if (table_write) begin
      row_valid[table_write_address] <= 1'b1;
    end
  end

  // CREDITS
  // The six credits are handed out after the first fill, in cycles without
  // a pop so that no pulse is lost.
  assign give_credit = phase == INSERT && !pop && credits_left != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_left <= 3'(CREDITS);
      crd_return <= 1'b0;
    end else begin
      credits_left <= credits_left - 3'(give_credit);
      crd_return <= pop || give_credit;
    end
  end

endmodule

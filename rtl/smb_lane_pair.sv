// Partition of two insert lanes and their chain stage.
module smb_lane_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   pair_index,

  // INSERT BUS
  input  logic [3:0]   ins_valid,
  input  logic [255:0] ins_data,
  input  logic         ins_last,
  output logic [1:0]   crd_return,

  // STATUS
  output logic [1:0]   sts_done,
  output logic [1:0]   sts_drop,

  // COLLECT CHAIN
  input  logic         chain_in_valid,
  output logic         chain_in_ready,
  input  logic [255:0] chain_in_data,
  input  logic [2:0]   chain_in_count,
  input  logic [3:0]   chain_in_eog,
  input  logic [7:0]   chain_in_empty,
  output logic         chain_out_valid,
  input  logic         chain_out_ready,
  output logic [255:0] chain_out_data,
  output logic [2:0]   chain_out_count,
  output logic [3:0]   chain_out_eog,
  output logic [7:0]   chain_out_empty,

  // COUNT CHAIN
  input  logic         cnt_in_valid,
  output logic         cnt_in_ready,
  input  logic [21:0]  cnt_in_data,
  output logic         cnt_out_valid,
  input  logic         cnt_out_ready,
  output logic [21:0]  cnt_out_data,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // RESET
  logic local_rst_n;

  smb_reset_sync u_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (local_rst_n)
  );

  // LANES
  logic [1:0][3:0]   col_run;
  logic [1:0]        col_ends;
  logic [1:0][255:0] col_data;
  logic [1:0][3:0]   col_empty;
  logic [1:0][2:0]   col_take;
  logic [1:0]        cnt_valid;
  logic [1:0][10:0]  cnt_value;
  logic [1:0]        cnt_ready;

  smb_lane u_lane0 (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .lane_index({pair_index, 1'b0}),
    .ins_valid (ins_valid),
    .ins_data  (ins_data),
    .ins_last  (ins_last),
    .crd_return(crd_return[0]),
    .sts_drop  (sts_drop[0]),
    .sts_done  (sts_done[0]),
    .col_run   (col_run[0]),
    .col_ends  (col_ends[0]),
    .col_data  (col_data[0]),
    .col_empty (col_empty[0]),
    .col_take  (col_take[0]),
    .cnt_valid (cnt_valid[0]),
    .cnt_value (cnt_value[0]),
    .cnt_ready (cnt_ready[0]),
    .test_mode (test_mode)
  );

  smb_lane u_lane1 (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .lane_index({pair_index, 1'b1}),
    .ins_valid (ins_valid),
    .ins_data  (ins_data),
    .ins_last  (ins_last),
    .crd_return(crd_return[1]),
    .sts_drop  (sts_drop[1]),
    .sts_done  (sts_done[1]),
    .col_run   (col_run[1]),
    .col_ends  (col_ends[1]),
    .col_data  (col_data[1]),
    .col_empty (col_empty[1]),
    .col_take  (col_take[1]),
    .cnt_valid (cnt_valid[1]),
    .cnt_value (cnt_value[1]),
    .cnt_ready (cnt_ready[1]),
    .test_mode (test_mode)
  );

  // CHAIN STAGE
  smb_chain_stage u_stage (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .pair_index     (pair_index),
    .chain_in_valid (chain_in_valid),
    .chain_in_ready (chain_in_ready),
    .chain_in_data  (chain_in_data),
    .chain_in_count (chain_in_count),
    .chain_in_eog   (chain_in_eog),
    .chain_in_empty (chain_in_empty),
    .chain_out_valid(chain_out_valid),
    .chain_out_ready(chain_out_ready),
    .chain_out_data (chain_out_data),
    .chain_out_count(chain_out_count),
    .chain_out_eog  (chain_out_eog),
    .chain_out_empty(chain_out_empty),
    .cnt_in_valid   (cnt_in_valid),
    .cnt_in_ready   (cnt_in_ready),
    .cnt_in_data    (cnt_in_data),
    .cnt_out_valid  (cnt_out_valid),
    .cnt_out_ready  (cnt_out_ready),
    .cnt_out_data   (cnt_out_data),
    .lane0_col_run  (col_run[0]),
    .lane0_col_ends (col_ends[0]),
    .lane0_col_data (col_data[0]),
    .lane0_col_empty(col_empty[0]),
    .lane0_col_take (col_take[0]),
    .lane0_cnt_valid(cnt_valid[0]),
    .lane0_cnt_value(cnt_value[0]),
    .lane0_cnt_ready(cnt_ready[0]),
    .lane1_col_run  (col_run[1]),
    .lane1_col_ends (col_ends[1]),
    .lane1_col_data (col_data[1]),
    .lane1_col_empty(col_empty[1]),
    .lane1_col_take (col_take[1]),
    .lane1_cnt_valid(cnt_valid[1]),
    .lane1_cnt_value(cnt_value[1]),
    .lane1_cnt_ready(cnt_ready[1]),
    .test_mode      (test_mode)
  );

  // SCAN
  // Held at zero until the chains are stitched after placement.
  assign scan_out = 4'b0000;

endmodule

// Lane pair stand-in for the register crossing run, with only its drop status driven.
`timescale 1ns/1ps

module smb_lane_pair (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   pair_index,
  input  wire [3:0]   ins_valid,
  input  wire [255:0] ins_data,
  input  wire         ins_last,
  output wire [1:0]   crd_return,
  output wire [1:0]   sts_done,
  output reg  [1:0]   sts_drop,
  input  wire         chain_in_valid,
  output wire         chain_in_ready,
  input  wire [255:0] chain_in_data,
  input  wire [2:0]   chain_in_count,
  input  wire [3:0]   chain_in_eog,
  input  wire [7:0]   chain_in_empty,
  output wire         chain_out_valid,
  input  wire         chain_out_ready,
  output wire [255:0] chain_out_data,
  output wire [2:0]   chain_out_count,
  output wire [3:0]   chain_out_eog,
  output wire [7:0]   chain_out_empty,
  input  wire         cnt_in_valid,
  output wire         cnt_in_ready,
  input  wire [21:0]  cnt_in_data,
  output wire         cnt_out_valid,
  input  wire         cnt_out_ready,
  output wire [21:0]  cnt_out_data,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  localparam real CLOCK_TO_STATUS = 0.28;  // ns, slow view's clk to sts_drop

  reg [1:0] drops = 2'b00;  // set by the testbench

  initial sts_drop = 2'b00;

  always @(posedge clk) begin
    sts_drop <= #(CLOCK_TO_STATUS) drops;
  end

  assign crd_return = 2'b00;
  assign sts_done = 2'b00;
  assign chain_in_ready = 1'b0;
  assign chain_out_valid = 1'b0;
  assign chain_out_data = '0;
  assign chain_out_count = 3'b000;
  assign chain_out_eog = 4'b0000;
  assign chain_out_empty = 8'h00;
  assign cnt_in_ready = 1'b0;
  assign cnt_out_valid = 1'b0;
  assign cnt_out_data = '0;
  assign scan_out = 4'b0000;

endmodule

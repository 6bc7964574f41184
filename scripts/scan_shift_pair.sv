// Shift harness of the partition's netlist with every input held known.
module scan_shift_pair;

  // CLOCK AND PATTERN
  logic clk = 1'b1;  // first edge falls, so the first pattern bit is the first shifted
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  int shifts = 2200;
  int record;
  string record_file = "scan_shift_pair.txt";

  always #5ns clk = ~clk;

  smb_lane_pair dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pair_index(3'd0),
    .ins_valid('0),
    .ins_data('0),
    .ins_last(1'b0),
    .chain_in_valid(1'b0),
    .chain_in_data('0),
    .chain_in_count('0),
    .chain_in_empty('0),
    .chain_in_eog('0),
    .chain_out_ready(1'b1),
    .cnt_in_valid(1'b0),
    .cnt_in_data('0),
    .cnt_out_ready(1'b1),
    .chain_in_ready(),
    .chain_out_valid(),
    .chain_out_count(),
    .chain_out_data(),
    .chain_out_empty(),
    .chain_out_eog(),
    .cnt_in_ready(),
    .cnt_out_valid(),
    .cnt_out_data(),
    .crd_return(),
    .sts_done(),
    .sts_drop()
  );

  // Each line holds the bits driven for the next rising edge and the chain
  // outputs after the last one, chain 0 rightmost.
  initial begin
    void'($value$plusargs("shifts=%d", shifts));
    void'($value$plusargs("record=%s", record_file));
    record = $fopen(record_file, "w");
    if (record == 0) $fatal(1, "cannot write %s", record_file);
    repeat (shifts) begin
      @(negedge clk);
      scan_in = $urandom;
      $fwrite(record, "%b %b\n", scan_in, scan_out);
    end
    $fclose(record);
    $finish;
  end

endmodule

// Shift harness of the top's netlist with every input held known.
module scan_shift_top;

  // CLOCKS AND PATTERN
  // Both shift clocks run at 10 ns in phase, and the first edge falls so
  // that the first pattern bit is the first one shifted.
  logic ref_clk = 1'b1;
  logic axi_clk = 1'b1;
  logic [34:0] scan_in = '0;
  wire [34:0] scan_out;
  int shifts = 2800;
  int record;
  string record_file = "scan_shift_top.txt";

  always #5ns ref_clk = ~ref_clk;
  always #5ns axi_clk = ~axi_clk;

  fathom_smb dut (
    .ref_clk(ref_clk),
    .sys_rst_n(1'b1),
    .axi_clk(axi_clk),
    .axi_rst_n(1'b1),
    .s_axis_tdata('0),
    .s_axis_tkeep('0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_nz_tdata(),
    .m_axis_nz_tkeep(),
    .m_axis_nz_tlast(),
    .m_axis_nz_tvalid(),
    .m_axis_nz_tready(1'b1),
    .m_axis_offset_tdata(),
    .m_axis_offset_tkeep(),
    .m_axis_offset_tlast(),
    .m_axis_offset_tvalid(),
    .m_axis_offset_tready(1'b1),
    .core_clk_out(),
    .s_axil_awaddr('0),
    .s_axil_awprot('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b1),
    .s_axil_araddr('0),
    .s_axil_arprot('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each line holds the bits driven for the next rising edge and the chain
  // outputs after the last one, chain 0 rightmost.
  initial begin
    void'($value$plusargs("shifts=%d", shifts));
    void'($value$plusargs("record=%s", record_file));
    record = $fopen(record_file, "w");
    if (record == 0) $fatal(1, "cannot write %s", record_file);
    repeat (shifts) begin
      @(negedge ref_clk);
      scan_in = {$urandom, $urandom};
      $fwrite(record, "%b %b\n", scan_in, scan_out);
    end
    $fclose(record);
    $finish;
  end

endmodule

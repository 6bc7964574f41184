// Four-state reset check of the top: no control output unknown after reset.
`timescale 1ns/1ps
module four_state_check;

  // CLOCKS
  logic ref_clk = 1'b0;
  logic axi_clk = 1'b0;

  always #5.0 ref_clk = ~ref_clk;
  always #1.176 axi_clk = ~axi_clk;

  // INPUTS HELD KNOWN
  logic sys_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // OUTPUTS
  wire [255:0] m_axis_nz_tdata;
  wire [63:0]  m_axis_offset_tdata;
  wire [31:0]  s_axil_rdata;
  wire         s_axis_tready;
  wire [31:0]  m_axis_nz_tkeep;
  wire         m_axis_nz_tlast;
  wire         m_axis_nz_tvalid;
  wire [7:0]   m_axis_offset_tkeep;
  wire         m_axis_offset_tlast;
  wire         m_axis_offset_tvalid;
  wire         core_clk_out;
  wire [34:0]  scan_out;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;

  fathom_smb dut (
    .ref_clk(ref_clk),
    .sys_rst_n(sys_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axis_tdata('0),
    .s_axis_tkeep('0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_nz_tdata(m_axis_nz_tdata),
    .m_axis_nz_tkeep(m_axis_nz_tkeep),
    .m_axis_nz_tlast(m_axis_nz_tlast),
    .m_axis_nz_tvalid(m_axis_nz_tvalid),
    .m_axis_nz_tready(1'b1),
    .m_axis_offset_tdata(m_axis_offset_tdata),
    .m_axis_offset_tkeep(m_axis_offset_tkeep),
    .m_axis_offset_tlast(m_axis_offset_tlast),
    .m_axis_offset_tvalid(m_axis_offset_tvalid),
    .m_axis_offset_tready(1'b1),
    .core_clk_out(core_clk_out),
    .s_axil_awaddr('0),
    .s_axil_awprot('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr('0),
    .s_axil_arprot('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS BY DOMAIN
  // Handshakes, the forwarded clock and the scan outputs must be known at
  // all times. tlast, tkeep, resp and data qualify a transfer and count only
  // while their valid is high, unless +qualifiers_always is given.
  bit qualifiers_always = 1'b0;

  wire [37:0] core_control = {s_axis_tready, m_axis_nz_tvalid, m_axis_offset_tvalid, core_clk_out, scan_out};
  wire [4:0]  axi_control = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
  wire [32:0] nz_qualifiers = {m_axis_nz_tlast, m_axis_nz_tkeep};
  wire [8:0]  offset_qualifiers = {m_axis_offset_tlast, m_axis_offset_tkeep};
  wire        nz_open = qualifiers_always || m_axis_nz_tvalid !== 1'b0;
  wire        offset_open = qualifiers_always || m_axis_offset_tvalid !== 1'b0;
  wire        bresp_open = qualifiers_always || s_axil_bvalid !== 1'b0;
  wire        rresp_open = qualifiers_always || s_axil_rvalid !== 1'b0;
  wire        core_unknown = $isunknown(core_control)
                          || (nz_open && $isunknown(nz_qualifiers))
                          || (offset_open && $isunknown(offset_qualifiers))
                          || (m_axis_nz_tvalid !== 1'b0 && $isunknown(m_axis_nz_tdata))
                          || (m_axis_offset_tvalid !== 1'b0 && $isunknown(m_axis_offset_tdata));
  wire        axi_unknown = $isunknown(axi_control)
                         || (bresp_open && $isunknown(s_axil_bresp))
                         || (rresp_open && $isunknown(s_axil_rresp))
                         || (s_axil_rvalid !== 1'b0 && $isunknown(s_axil_rdata));

  // WATCH
  // Every change of an output is checked once its domain has left reset,
  // so an unknown value between clock edges is caught too.
  bit core_watched = 1'b0;
  bit axi_watched = 1'b0;
  int core_faults = 0;
  int axi_faults = 0;
  int core_cycles = 0;
  int axi_cycles = 0;

  always @(core_unknown or core_watched) begin
    if (core_watched && core_unknown) begin
      core_faults++;
      if (core_faults <= 10)
        $display("%0.3f ns: core outputs unknown, control %b, m_axis_nz tlast and tkeep %b, m_axis_offset %b",
                 $realtime, core_control, nz_qualifiers, offset_qualifiers);
    end
  end

  always @(axi_unknown or axi_watched) begin
    if (axi_watched && axi_unknown) begin
      axi_faults++;
      if (axi_faults <= 10)
        $display("%0.3f ns: AXI4-Lite outputs unknown, control %b, bresp %b, rresp %b",
                 $realtime, axi_control, s_axil_bresp, s_axil_rresp);
    end
  end

  // Cycles are counted on the rising edge, with a fault wherever an output
  // was unknown at that edge.
  int core_unknown_cycles = 0;
  int axi_unknown_cycles = 0;

  always @(posedge core_clk_out) begin
    if (core_watched) begin
      core_cycles++;
      if (core_unknown) core_unknown_cycles++;
    end
  end

  always @(posedge axi_clk) begin
    if (axi_watched) begin
      axi_cycles++;
      if (axi_unknown) axi_unknown_cycles++;
    end
  end

  // RESETS AT THEIR MINIMUM LENGTHS
  // Both start low at time 0, with every register and memory unknown, and
  // rise on a falling clock edge after 8 AXI4-Lite and 10 reference cycles.
  int core_run = 3000;

  initial begin
    void'($value$plusargs("core_cycles=%d", core_run));
    qualifiers_always = $test$plusargs("qualifiers_always");
    fork
      begin
        #18.816 axi_rst_n = 1'b1;
        axi_watched = 1'b1;
      end
      begin
        #100.0 sys_rst_n = 1'b1;

        // Lock comes 128 reference cycles after the PLL leaves reset, then
        // passes a two-edge synchronizer, then the 32-cycle count.
        repeat (128) @(posedge ref_clk);
        repeat (34) @(posedge core_clk_out);
        core_watched = 1'b1;
      end
    join
    repeat (core_run) @(posedge core_clk_out);

    if (core_cycles < core_run || axi_cycles == 0) begin
      $error("FAIL four-state: clocks stopped, %0d core and %0d AXI4-Lite cycles watched", core_cycles, axi_cycles);
    end else if (core_faults || axi_faults || core_unknown_cycles || axi_unknown_cycles) begin
      $error("FAIL four-state: outputs unknown in %0d of %0d core and %0d of %0d AXI4-Lite cycles after reset",
             core_unknown_cycles, core_cycles, axi_unknown_cycles, axi_cycles);
    end else begin
      $display("PASS four-state: control outputs known for %0d core and %0d AXI4-Lite cycles after reset, qualifiers %s",
               core_cycles, axi_cycles, qualifiers_always ? "at all times" : "while valid");
    end
    $finish;
  end

endmodule

// AXI reset stepped across the start of a core-register access on the routed top with its SDF.
`timescale 1ns/1ps

module gls_l18_tb;

  localparam real AXI_PERIOD = 2.352;   // ns, 425 MHz
  localparam real REF_PERIOD = 10.0;    // ns, 100 MHz
  localparam logic [11:0] DROPS_ADDRESS = 12'h044;    // DROPS[1]
  localparam logic [11:0] SCRATCH_ADDRESS = 12'h010;
  localparam logic [31:0] SCRATCH_VALUE = 32'h1234_5678;
  localparam int CLEAR_DROPS = 3;
  localparam int LATER_DROPS = 2;

  // PORTS
  logic         ref_clk = 1'b0;
  logic         sys_rst_n = 1'b0;
  logic         axi_clk = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  wire          awready;
  logic [31:0]  wdata = '0;
  logic         wvalid = 1'b0;
  wire          wready;
  wire  [1:0]   bresp;
  wire          bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  wire          arready;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;
  wire          rvalid;
  logic         rready = 1'b0;
  wire          s_axis_tready;
  wire  [255:0] nz_tdata;
  wire  [31:0]  nz_tkeep;
  wire          nz_tlast;
  wire          nz_tvalid;
  wire  [63:0]  offset_tdata;
  wire  [7:0]   offset_tkeep;
  wire          offset_tlast;
  wire          offset_tvalid;
  wire          core_clk_out;
  wire  [34:0]  scan_out;

  always #(AXI_PERIOD / 2) axi_clk = ~axi_clk;
  always #(REF_PERIOD / 2) ref_clk = ~ref_clk;

  fathom_smb dut (
    .ref_clk             (ref_clk),
    .sys_rst_n           (sys_rst_n),
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .s_axis_tdata        (256'd0),
    .s_axis_tkeep        (32'd0),
    .s_axis_tlast        (1'b0),
    .s_axis_tvalid       (1'b0),
    .s_axis_tready       (s_axis_tready),
    .m_axis_nz_tdata     (nz_tdata),
    .m_axis_nz_tkeep     (nz_tkeep),
    .m_axis_nz_tlast     (nz_tlast),
    .m_axis_nz_tvalid    (nz_tvalid),
    .m_axis_nz_tready    (1'b1),
    .m_axis_offset_tdata (offset_tdata),
    .m_axis_offset_tkeep (offset_tkeep),
    .m_axis_offset_tlast (offset_tlast),
    .m_axis_offset_tvalid(offset_tvalid),
    .m_axis_offset_tready(1'b1),
    .core_clk_out        (core_clk_out),
    .s_axil_awaddr       (awaddr),
    .s_axil_awprot       (3'b000),
    .s_axil_awvalid      (awvalid),
    .s_axil_awready      (awready),
    .s_axil_wdata        (wdata),
    .s_axil_wstrb        (4'hF),
    .s_axil_wvalid       (wvalid),
    .s_axil_wready       (wready),
    .s_axil_bresp        (bresp),
    .s_axil_bvalid       (bvalid),
    .s_axil_bready       (bready),
    .s_axil_araddr       (araddr),
    .s_axil_arprot       (3'b000),
    .s_axil_arvalid      (arvalid),
    .s_axil_arready      (arready),
    .s_axil_rdata        (rdata),
    .s_axil_rresp        (rresp),
    .s_axil_rvalid       (rvalid),
    .s_axil_rready       (rready),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (35'd0),
    .scan_out            (scan_out)
  );

  // CROSSING AS THE CORE SEES IT
  // Flops of the netlist give only QN. The core clock is watched at the PLL output, ahead of every leaf, so
  // each flop still shows the value that it holds at that edge.
  wire        core_edge = dut.\u_pll.u_pll .clk_out;
  wire        request_sync = ~dut.\u_core_regs.u_sync_request.data_out$_DFF_P_ .QN;
  wire        acknowledge = ~dut.\u_core_regs.acknowledge_reg$_DFF_P_ .QN;
  wire        hold_write = ~dut.\u_regs.write$_DFFE_PP_ .QN;
  wire [11:0] hold_address;
  wire [31:0] hold_data;

  assign hold_address[1:0] = 2'b00;
  assign hold_address[2] = ~dut.\u_regs.address[2]$_DFFE_PP_ .QN;
  assign hold_address[3] = ~dut.\u_regs.address[3]$_DFFE_PP_ .QN;
  assign hold_address[4] = ~dut.\u_regs.address[4]$_DFFE_PP_ .QN;
  assign hold_address[5] = ~dut.\u_regs.address[5]$_DFFE_PP_ .QN;
  assign hold_address[6] = ~dut.\u_regs.address[6]$_DFFE_PP_ .QN;
  assign hold_address[7] = ~dut.\u_regs.address[7]$_DFFE_PP_ .QN;
  assign hold_address[8] = ~dut.\u_regs.address[8]$_DFFE_PP_ .QN;
  assign hold_address[9] = ~dut.\u_regs.address[9]$_DFFE_PP_ .QN;
  assign hold_address[10] = ~dut.\u_regs.address[10]$_DFFE_PP_ .QN;
  assign hold_address[11] = ~dut.\u_regs.address[11]$_DFFE_PP_ .QN;
  assign hold_data[0] = ~dut.\u_regs.write_data[0]$_DFFE_PP_ .QN;
  assign hold_data[1] = ~dut.\u_regs.write_data[1]$_DFFE_PP_ .QN;
  assign hold_data[2] = ~dut.\u_regs.write_data[2]$_DFFE_PP_ .QN;
  assign hold_data[3] = ~dut.\u_regs.write_data[3]$_DFFE_PP_ .QN;
  assign hold_data[4] = ~dut.\u_regs.write_data[4]$_DFFE_PP_ .QN;
  assign hold_data[5] = ~dut.\u_regs.write_data[5]$_DFFE_PP_ .QN;
  assign hold_data[6] = ~dut.\u_regs.write_data[6]$_DFFE_PP_ .QN;
  assign hold_data[7] = ~dut.\u_regs.write_data[7]$_DFFE_PP_ .QN;
  assign hold_data[8] = ~dut.\u_regs.write_data[8]$_DFFE_PP_ .QN;
  assign hold_data[9] = ~dut.\u_regs.write_data[9]$_DFFE_PP_ .QN;
  assign hold_data[10] = ~dut.\u_regs.write_data[10]$_DFFE_PP_ .QN;
  assign hold_data[11] = ~dut.\u_regs.write_data[11]$_DFFE_PP_ .QN;
  assign hold_data[12] = ~dut.\u_regs.write_data[12]$_DFFE_PP_ .QN;
  assign hold_data[13] = ~dut.\u_regs.write_data[13]$_DFFE_PP_ .QN;
  assign hold_data[14] = ~dut.\u_regs.write_data[14]$_DFFE_PP_ .QN;
  assign hold_data[15] = ~dut.\u_regs.write_data[15]$_DFFE_PP_ .QN;
  assign hold_data[16] = ~dut.\u_regs.write_data[16]$_DFFE_PP_ .QN;
  assign hold_data[17] = ~dut.\u_regs.write_data[17]$_DFFE_PP_ .QN;
  assign hold_data[18] = ~dut.\u_regs.write_data[18]$_DFFE_PP_ .QN;
  assign hold_data[19] = ~dut.\u_regs.write_data[19]$_DFFE_PP_ .QN;
  assign hold_data[20] = ~dut.\u_regs.write_data[20]$_DFFE_PP_ .QN;
  assign hold_data[21] = ~dut.\u_regs.write_data[21]$_DFFE_PP_ .QN;
  assign hold_data[22] = ~dut.\u_regs.write_data[22]$_DFFE_PP_ .QN;
  assign hold_data[23] = ~dut.\u_regs.write_data[23]$_DFFE_PP_ .QN;
  assign hold_data[24] = ~dut.\u_regs.write_data[24]$_DFFE_PP_ .QN;
  assign hold_data[25] = ~dut.\u_regs.write_data[25]$_DFFE_PP_ .QN;
  assign hold_data[26] = ~dut.\u_regs.write_data[26]$_DFFE_PP_ .QN;
  assign hold_data[27] = ~dut.\u_regs.write_data[27]$_DFFE_PP_ .QN;
  assign hold_data[28] = ~dut.\u_regs.write_data[28]$_DFFE_PP_ .QN;
  assign hold_data[29] = ~dut.\u_regs.write_data[29]$_DFFE_PP_ .QN;
  assign hold_data[30] = ~dut.\u_regs.write_data[30]$_DFFE_PP_ .QN;
  assign hold_data[31] = ~dut.\u_regs.write_data[31]$_DFFE_PP_ .QN;

  int          accesses;
  logic        access_write [8];
  logic [11:0] access_address [8];
  logic [31:0] access_data [8];

  always @(posedge core_edge) begin
    if (request_sync !== 1'b0 && acknowledge !== 1'b1) begin
      if (accesses < 8) begin
        access_write[accesses] = (request_sync === 1'b1 && acknowledge === 1'b0) ? hold_write : 1'bx;
        access_address[accesses] = hold_address;
        access_data[accesses] = hold_data;
      end
      accesses++;
    end
  end

  // AXI4-LITE MASTER
  // Inputs change at the falling edge and outputs are read at the rising edge at the port, where every flop
  // of the port still holds its value from before the edge.
  int watchdog;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    logic aw_done;
    logic w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    @(negedge axi_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wvalid = 1'b1;
    bready = 1'b1;
    watchdog = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (awvalid && awready === 1'b1) aw_done = 1'b1;
      if (wvalid && wready === 1'b1) w_done = 1'b1;
      @(negedge axi_clk);
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
      if (++watchdog > 200) $fatal(1, "FAIL gls l18: no write handshake at %0t", $time);
    end
    do begin
      @(posedge axi_clk);
      if (++watchdog > 400) $fatal(1, "FAIL gls l18: no write response at %0t", $time);
    end while (bvalid !== 1'b1);
    response = bresp;
    @(negedge axi_clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axi_clk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    watchdog = 0;
    do begin
      @(posedge axi_clk);
      if (++watchdog > 200) $fatal(1, "FAIL gls l18: no read handshake at %0t", $time);
    end while (arready !== 1'b1);
    @(negedge axi_clk);
    arvalid = 1'b0;
    do begin
      @(posedge axi_clk);
      if (++watchdog > 400) $fatal(1, "FAIL gls l18: no read response at %0t", $time);
    end while (rvalid !== 1'b1);
    data = rdata;
    response = rresp;
    @(negedge axi_clk);
    rready = 1'b0;
  endtask

  // LANE DROPS
  task automatic add_drops(input int count);
    repeat (count) begin
      @(posedge core_edge);
      dut.u_pair0.drops = 2'b10;
    end
    @(posedge core_edge);
    dut.u_pair0.drops = 2'b00;
    repeat (2) @(posedge core_edge);
  endtask

  // DELAYS OF THE SPLIT
  // How long after the reset's fall each data pin moves, up to the flop's next clock edge
  realtime reset_fall;
  realtime request_d_change;
  realtime write_d_change;
  bit      request_clocked;
  bit      write_clocked;
  realtime clock_at_request;
  realtime clock_at_write;
  realtime port_edge;

  always @(negedge axi_rst_n) begin
    reset_fall = $realtime;
    request_d_change = 0;
    write_d_change = 0;
    request_clocked = 1'b0;
    write_clocked = 1'b0;
  end

  always @(dut.\u_regs.request$_DFFE_PP_ .D) if (!request_clocked && request_d_change == 0) request_d_change = $realtime;
  always @(dut.\u_regs.write$_DFFE_PP_ .D) if (!write_clocked && write_d_change == 0) write_d_change = $realtime;
  always @(posedge axi_clk) port_edge = $realtime;

  always @(posedge dut.\u_regs.request$_DFFE_PP_ .CLK) begin
    clock_at_request = $realtime;
    request_clocked = 1'b1;
  end

  always @(posedge dut.\u_regs.write$_DFFE_PP_ .CLK) begin
    clock_at_write = $realtime;
    write_clocked = 1'b1;
  end

  function automatic string after_reset(input realtime change);
    if (change == 0) return "unchanged";
    return $sformatf("%0.1f ps", (change - reset_fall) * 1000.0);
  endfunction

  // A run that hangs fails.
  initial begin
    #(2_000_000);
    $fatal(1, "FAIL gls l18: watchdog at %0t", $time);
  end

  // SWEEP
  int from_ps = -1000;
  int to_ps = 200;
  int step_ps = 2;
  int steps;
  int repeats;
  int mixed;
  int unknown;
  int first_failing;
  int last_failing;
  string name = "netlist";
  string second = "read";

  initial begin
    logic [1:0] response;
    logic [31:0] data;
    int offset_ps;
    int observed;
    string result;

    void'($value$plusargs("from_ps=%d", from_ps));
    void'($value$plusargs("to_ps=%d", to_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("second=%s", second));
    if (second != "read" && second != "write") $fatal(1, "FAIL gls l18: second access '%s' is neither read nor write", second);
    if (from_ps <= -2352 || to_ps >= 2352 || step_ps <= 0)
      $fatal(1, "FAIL gls l18: offsets %0d to %0d by %0d ps leave the cycle", from_ps, to_ps, step_ps);

    // Both resets together, then the PLL's lock and the core's release
    repeat (20) @(posedge axi_clk);
    #(0.5);
    sys_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    axi_rst_n = 1'b1;
    wait (dut.\u_pll.u_pll .lock === 1'b1);
    #(400);

    // The core answers once it runs
    axi_write(SCRATCH_ADDRESS, 32'h5A5A_0F0F, response);
    axi_read(SCRATCH_ADDRESS, data, response);
    if (data !== 32'h5A5A_0F0F || response !== 2'b00)
      $fatal(1, "FAIL gls l18: SCRATCH reads %h with response %b before the sweep", data, response);

    for (offset_ps = from_ps; offset_ps <= to_ps; offset_ps += step_ps) begin
      steps++;

      // Counts to clear, the clear, and counts that it must keep
      add_drops(CLEAR_DROPS);
      axi_write(DROPS_ADDRESS, 32'd0, response);
      if (response !== 2'b00) $fatal(1, "FAIL gls l18: DROPS[1] clear answered %b", response);
      add_drops(LATER_DROPS);
      repeat (4) @(posedge axi_clk);

      // The second access's channels are taken at one edge and the access starts at the next, which the
      // reset's fall is timed from.
      accesses = 0;
      @(negedge axi_clk);
      if (second == "read") begin
        araddr = SCRATCH_ADDRESS;
        arvalid = 1'b1;
      end else begin
        awaddr = SCRATCH_ADDRESS;
        awvalid = 1'b1;
        wdata = SCRATCH_VALUE;
        wvalid = 1'b1;
      end
      watchdog = 0;
      do begin
        @(posedge axi_clk);
        if (++watchdog > 200) $fatal(1, "FAIL gls l18: no handshake of the second access at %0t", $time);
      end while ((second == "read" ? arready : awready & wready) !== 1'b1);
      fork
        begin
          @(negedge axi_clk);
          arvalid = 1'b0;
          awvalid = 1'b0;
          wvalid = 1'b0;
        end
      join_none
      #(AXI_PERIOD + offset_ps / 1000.0);
      axi_rst_n = 1'b0;
      repeat (8) @(posedge axi_clk);
      if (offset_ps == from_ps) begin
        $display("delays: axi_rst_n to request D %s, to write D %s", after_reset(request_d_change),
                 after_reset(write_d_change));
        $display("delays: axi_clk to request CLK %0.1f ps, to write CLK %0.1f ps",
                 (clock_at_request - port_edge) * 1000.0, (clock_at_write - port_edge) * 1000.0);
      end

      // Any access that the core takes comes within these cycles.
      repeat (12) @(posedge axi_clk);
      observed = accesses;
      #(0.5);
      axi_rst_n = 1'b1;
      repeat (4) @(posedge axi_clk);
      axi_read(DROPS_ADDRESS, data, response);

      // At most the second access itself, whole, may reach the core.
      result = "ok";
      for (int index = 0; index < observed && index < 8; index++) begin
        if (second == "read" && access_write[index] === 1'b0 && access_address[index] === SCRATCH_ADDRESS) continue;
        if (second == "write" && access_write[index] === 1'b1 && access_address[index] === SCRATCH_ADDRESS &&
            access_data[index] === SCRATCH_VALUE) continue;
        if (access_write[index] === 1'b1 && access_address[index] === DROPS_ADDRESS && access_data[index] === 32'd0)
          result = "repeat";
        else if (result == "ok")
          result = $isunknown({access_write[index], access_address[index]}) ? "unknown" : "mixed";
      end
      if (observed > 1 && result == "ok") result = "mixed";
      if (result == "ok" && (data !== LATER_DROPS || response !== 2'b00)) result = data === 32'd0 ? "repeat" : "mixed";
      if (result != "ok") begin
        if (result == "repeat") repeats++;
        else if (result == "mixed") mixed++;
        else unknown++;
        if (repeats + mixed + unknown == 1) first_failing = offset_ps;
        last_failing = offset_ps;
      end
      $display("step %0d ps: %0d access%s, DROPS[1] %0d, %s", offset_ps, observed, observed == 1 ? "" : "es",
               data, result);
      if (result != "ok")
        for (int index = 0; index < observed && index < 8; index++)
          $display("  core access %0d: write %b, address %h, data %h", index, access_write[index], access_address[index],
                   access_data[index]);
    end

    if (repeats + mixed + unknown == 0)
      $display("gls l18 %s %s: %0d steps from %0d to %0d ps, no repeated or mixed access", name, second, steps, from_ps, to_ps);
    else
      $display("gls l18 %s %s: %0d steps from %0d to %0d ps, %0d failing (repeated %0d, mixed %0d, unknown %0d) from %0d to %0d ps",
               name, second, steps, from_ps, to_ps, repeats + mixed + unknown, repeats, mixed, unknown, first_failing, last_failing);
    $finish;
  end

endmodule

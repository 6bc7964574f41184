// Self-checking top-level testbench of the sparse matrix builder.
`timescale 1ns/1ps

module fathom_smb_tb;
  import smb_ref_model::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] PLL_CTRL = 12'h004;
  localparam logic [11:0] PLL_CFG = 12'h008;
  localparam logic [11:0] PLL_STATUS = 12'h00C;
  localparam logic [11:0] SCRATCH = 12'h010;
  localparam logic [11:0] WINDOWS = 12'h014;
  localparam logic [11:0] OVERFLOW = 12'h018;
  localparam logic [11:0] DROPS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h534D_4201;
  localparam logic [31:0] PLL_CFG_RESET = 32'h0000_0211;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  // TIMING
  localparam real AXI_PERIOD = 2.352;
  localparam real SYS_RESET_NS = 100.0;        // shortest sys_rst_n pulse
  localparam int AXI_RESET_CYCLES = 8;         // shortest axi_rst_n pulse
  localparam int LOCK_CYCLES = 128;            // ref_clk cycles from PLL release to lock
  localparam int AXI_TIMEOUT = 4000;           // axi_clk cycles for one access
  localparam real WATCHDOG_NS = 400000.0;

  // PACKING OF RECORDS INTO BEATS
  localparam int PACK_FULL = 0;
  localparam int PACK_RANDOM = 1;
  localparam int PACK_SINGLE = 2;

  // CLOCKS AND RESETS
  real ref_period = 10.0;
  logic ref_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic sys_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  // NONZERO INPUT
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  // OUTPUT STREAMS
  logic [255:0] m_axis_nz_tdata;
  logic [31:0] m_axis_nz_tkeep;
  logic m_axis_nz_tlast;
  logic m_axis_nz_tvalid;
  logic m_axis_nz_tready = 1'b0;
  logic [63:0] m_axis_offset_tdata;
  logic [7:0] m_axis_offset_tkeep;
  logic m_axis_offset_tlast;
  logic m_axis_offset_tvalid;
  logic m_axis_offset_tready = 1'b0;
  logic core_clk_out;

  // AXI4-LITE
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  // TEST
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [34:0] scan_in = '0;
  logic [34:0] scan_out;

  fathom_smb dut (
    .ref_clk,
    .sys_rst_n,
    .axi_clk,
    .axi_rst_n,
    .s_axis_tdata,
    .s_axis_tkeep,
    .s_axis_tlast,
    .s_axis_tvalid,
    .s_axis_tready,
    .m_axis_nz_tdata,
    .m_axis_nz_tkeep,
    .m_axis_nz_tlast,
    .m_axis_nz_tvalid,
    .m_axis_nz_tready,
    .m_axis_offset_tdata,
    .m_axis_offset_tkeep,
    .m_axis_offset_tlast,
    .m_axis_offset_tvalid,
    .m_axis_offset_tready,
    .core_clk_out,
    .s_axil_awaddr,
    .s_axil_awprot,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_wdata,
    .s_axil_wstrb,
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_bresp,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_araddr,
    .s_axil_arprot,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_rdata,
    .s_axil_rresp,
    .s_axil_rvalid,
    .s_axil_rready,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic abort(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL %s", message);
    $fatal(1, "%s", message);
  endtask

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog: the run did not end");
  end

  // STIMULUS, MODEL AND EXPECTATIONS
  typedef struct {
    logic [255:0] data;
    logic [3:0] present;
    logic last;
    int idle;
  } beat_t;

  beat_t source_queue[$];
  beat_t source_beat;
  bit source_busy = 1'b0;
  bit window_open = 1'b0;
  longint window_first = 0;
  longint window_last = 0;
  longint records_taken = 0;
  longint beats_taken = 0;
  smb_window window_model;
  smb_expected pair_queue[$];
  smb_expected offset_queue[$];
  smb_expected closed[$];
  int pair_position = 0;
  int offset_position = 0;
  longint pair_beats_taken = 0;
  longint offset_beats_taken = 0;
  bit pair_stalled = 1'b0;
  bit offset_stalled = 1'b0;
  logic [288:0] pair_held;
  logic [72:0] offset_held;
  int axi_ready_percent = 100;

  int unsigned expected_windows = 0;
  int expected_drops[LANES];
  logic [15:0] expected_overflow = '0;
  logic [31:0] expected_scratch = '0;
  logic [31:0] pll_setting = PLL_CFG_RESET;

  int pair_ready_percent = 100;
  int offset_ready_percent = 100;
  real core_reset_until = 0.0;
  real reset_fell = 0.0;
  real pll_released = 0.0;
  bit powered_up = 1'b0;
  bit axi_reset_seen = 1'b0;
  bit core_reset_known = 1'b1;
  real expected_core_period = 0.0;
  real last_core_edge = -1.0;
  longint core_cycle = 0;

  // Window numbers count from the last core reset, as WINDOWS does.
  function automatic void forget_core_state();
    source_queue.delete();
    source_busy = 1'b0;
    window_open = 1'b0;
    window_model = new();
    pair_queue.delete();
    offset_queue.delete();
    pair_position = 0;
    offset_position = 0;
    pair_stalled = 1'b0;
    offset_stalled = 1'b0;
    expected_windows = 0;
    foreach (expected_drops[lane])
      expected_drops[lane] = 0;
    expected_overflow = '0;
    expected_scratch = '0;
  endfunction

  function automatic void close_window();
    smb_expected expected;
    expected = new(int'(expected_windows), window_model);
    expected.insert_first = window_first;
    expected.insert_last = window_last;
    for (int lane = 0; lane < LANES; lane++) begin
      if (window_model.lane_drops(lane) > 0)
        expected_overflow[lane] = 1'b1;
      expected_drops[lane] = count_drops(expected_drops[lane], window_model.counted_drops(lane));
    end
    expected_windows++;
    pair_queue.push_back(expected);
    offset_queue.push_back(expected);
    closed.push_back(expected);
    window_model = new();
    window_open = 1'b0;
  endfunction

  function automatic void take_beat(beat_t beat);
    if (!window_open) begin
      window_open = 1'b1;
      window_first = core_cycle;
    end
    window_last = core_cycle;
    beats_taken++;
    for (int slot = 0; slot < 4; slot++)
      if (beat.present[slot]) begin
        void'(window_model.insert(beat.data[64*slot +: 64]));
        records_taken++;
      end
    if (beat.last)
      close_window();
  endfunction

  function automatic logic [31:0] keep_of(logic [3:0] present);
    logic [31:0] keep;
    for (int slot = 0; slot < 4; slot++)
      keep[8*slot +: 8] = {8{present[slot]}};
    return keep;
  endfunction

  // OUTPUT CHECKS
  function automatic void check_pair_beat();
    smb_expected expected;
    int remaining;
    int count;
    logic [31:0] keep;
    bit last;
    if (pair_queue.size() == 0) begin
      fail("m_axis_nz beat with no window expected");
      return;
    end
    expected = pair_queue[0];
    if (pair_position == 0)
      expected.pairs_first = core_cycle;
    expected.pairs_last = core_cycle;
    remaining = expected.pairs.size() - pair_position;
    count = remaining > 4 ? 4 : remaining;
    keep = '0;
    for (int slot = 0; slot < count; slot++)
      keep[8*slot +: 8] = 8'hff;
    last = pair_position + count == expected.pairs.size();
    if (m_axis_nz_tkeep !== keep)
      fail($sformatf("window %0d pair %0d: tkeep %h, expected %h", expected.number, pair_position, m_axis_nz_tkeep, keep));
    if (m_axis_nz_tlast !== last)
      fail($sformatf("window %0d pair %0d: tlast %b, expected %b", expected.number, pair_position, m_axis_nz_tlast, last));
    for (int slot = 0; slot < count; slot++)
      if (m_axis_nz_tdata[64*slot +: 64] !== expected.pairs[pair_position + slot])
        fail($sformatf("window %0d pair %0d: %h, expected %h", expected.number, pair_position + slot,
                       m_axis_nz_tdata[64*slot +: 64], expected.pairs[pair_position + slot]));
    pair_position += count;
    if (last) begin
      void'(pair_queue.pop_front());
      pair_position = 0;
    end
  endfunction

  function automatic void check_offset_beat();
    smb_expected expected;
    logic [7:0] keep;
    bit last;
    if (offset_queue.size() == 0) begin
      fail("m_axis_offset beat with no window expected");
      return;
    end
    expected = offset_queue[0];
    if (offset_position == 0)
      expected.offsets_first = core_cycle;
    expected.offsets_last = core_cycle;
    last = offset_position == OFFSET_BEATS - 1;
    keep = last ? 8'h0f : 8'hff;
    if (m_axis_offset_tkeep !== keep)
      fail($sformatf("window %0d offset beat %0d: tkeep %h, expected %h", expected.number, offset_position, m_axis_offset_tkeep, keep));
    if (m_axis_offset_tlast !== last)
      fail($sformatf("window %0d offset beat %0d: tlast %b, expected %b", expected.number, offset_position, m_axis_offset_tlast, last));
    if (m_axis_offset_tdata[31:0] !== expected.offsets[2*offset_position])
      fail($sformatf("window %0d offset %0d: %0d, expected %0d", expected.number, 2*offset_position,
                     m_axis_offset_tdata[31:0], expected.offsets[2*offset_position]));
    if (!last && m_axis_offset_tdata[63:32] !== expected.offsets[2*offset_position + 1])
      fail($sformatf("window %0d offset %0d: %0d, expected %0d", expected.number, 2*offset_position + 1,
                     m_axis_offset_tdata[63:32], expected.offsets[2*offset_position + 1]));
    offset_position++;
    if (last) begin
      void'(offset_queue.pop_front());
      offset_position = 0;
    end
  endfunction

  function automatic bit core_held();
    return !sys_rst_n || core_reset_known || $realtime < core_reset_until;
  endfunction

  // CORE CLOCK PROCESS
  // One block does every core-clock step in a fixed order, so that the cycle
  // numbers that the source and both sinks record agree.
  always @(posedge core_clk_out) begin
    core_cycle++;
    if (expected_core_period > 0.0 && last_core_edge >= 0.0
        && ($realtime - last_core_edge > expected_core_period + 0.01 || $realtime - last_core_edge < expected_core_period - 0.01))
      fail($sformatf("core_clk_out period %0.4f ns, expected %0.4f ns", $realtime - last_core_edge, expected_core_period));
    last_core_edge = $realtime;

    if (powered_up && core_held() && s_axis_tvalid && s_axis_tready)
      fail("s_axis took a beat while the core was in reset");
    if (powered_up && core_held() && (m_axis_nz_tvalid || m_axis_offset_tvalid))
      fail("an output stream is valid while the core is in reset");

    // A stalled beat must stay valid and unchanged until it is taken.
    if (pair_stalled && (!m_axis_nz_tvalid || {m_axis_nz_tdata, m_axis_nz_tkeep, m_axis_nz_tlast} !== pair_held))
      fail("m_axis_nz changed a beat before it was taken");
    if (offset_stalled && (!m_axis_offset_tvalid
                           || {m_axis_offset_tdata, m_axis_offset_tkeep, m_axis_offset_tlast} !== offset_held))
      fail("m_axis_offset changed a beat before it was taken");
    pair_stalled = powered_up && !core_held() && m_axis_nz_tvalid && !m_axis_nz_tready;
    offset_stalled = powered_up && !core_held() && m_axis_offset_tvalid && !m_axis_offset_tready;
    pair_held = {m_axis_nz_tdata, m_axis_nz_tkeep, m_axis_nz_tlast};
    offset_held = {m_axis_offset_tdata, m_axis_offset_tkeep, m_axis_offset_tlast};

    if (pair_position > 0 && m_axis_nz_tready && !m_axis_nz_tvalid)
      pair_queue[0].pairs_idle++;

    if (s_axis_tvalid && s_axis_tready) begin
      take_beat(source_beat);
      source_busy = 1'b0;
    end
    if (m_axis_nz_tvalid && m_axis_nz_tready) begin
      pair_beats_taken++;
      check_pair_beat();
    end
    if (m_axis_offset_tvalid && m_axis_offset_tready) begin
      offset_beats_taken++;
      check_offset_beat();
    end

    if (!source_busy && source_queue.size() > 0) begin
      if (source_queue[0].idle > 0)
        source_queue[0].idle--;
      else begin
        source_beat = source_queue.pop_front();
        source_busy = 1'b1;
      end
    end
    s_axis_tvalid <= source_busy;
    s_axis_tdata <= source_beat.data;
    s_axis_tkeep <= keep_of(source_beat.present);
    s_axis_tlast <= source_beat.last;
    m_axis_nz_tready <= $urandom_range(0, 99) < pair_ready_percent;
    m_axis_offset_tready <= $urandom_range(0, 99) < offset_ready_percent;
  end

  // The core clock must keep running wherever its period is checked.
  always @(posedge axi_clk) begin
    if (expected_core_period > 0.0 && last_core_edge >= 0.0 && $realtime - last_core_edge > 3.0 * expected_core_period)
      fail("core_clk_out stopped");
    if (powered_up && !sys_rst_n && s_axis_tready)
      fail("s_axis_tready is high while sys_rst_n is low");
    if (powered_up && core_held() && (m_axis_nz_tvalid || m_axis_offset_tvalid))
      fail("an output stream is valid while the core is in reset");
    if (axi_reset_seen && !axi_rst_n && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
      fail("an AXI4-Lite handshake output is high while axi_rst_n is low");
  end

  // AXI4-LITE MASTER
  typedef struct {
    int response;
    logic [31:0] data;
    real accepted;
  } axi_result_t;

  // Requests are driven on the falling edge and sampled on the rising one,
  // because the simulator lets a task's change made on a rising edge reach
  // the design on that same edge.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] value, output axi_result_t result,
                            input logic [3:0] strobe = 4'hf);
    bit address_taken;
    bit data_taken;
    bit answered;
    bit stalled;
    logic [1:0] held_response;
    int waited;
    address_taken = 1'b0;
    data_taken = 1'b0;
    answered = 1'b0;
    stalled = 1'b0;
    waited = 0;
    result.response = ABORTED;
    result.data = '0;
    result.accepted = -1.0;
    @(negedge axi_clk);
    if (!axi_rst_n)
      return;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    while (!answered) begin
      @(posedge axi_clk);
      if (axi_rst_n && stalled && (!s_axil_bvalid || s_axil_bresp !== held_response))
        fail($sformatf("write 0x%03h: the response changed before it was taken", address));
      stalled = axi_rst_n && s_axil_bvalid && !s_axil_bready;
      held_response = s_axil_bresp;
      if (axi_rst_n && s_axil_bvalid && s_axil_bready) begin
        if (!address_taken || !data_taken)
          fail($sformatf("write 0x%03h: bvalid before the address and data were taken", address));
        result.response = int'(s_axil_bresp);
        answered = 1'b1;
      end
      if (axi_rst_n && s_axil_awvalid && s_axil_awready) begin
        address_taken = 1'b1;
        result.accepted = $realtime;
      end
      if (axi_rst_n && s_axil_wvalid && s_axil_wready)
        data_taken = 1'b1;
      @(negedge axi_clk);
      if (!axi_rst_n)
        answered = 1'b1;
      s_axil_awvalid = !answered && !address_taken;
      s_axil_wvalid = !answered && !data_taken;
      s_axil_bready = answered || $urandom_range(0, 99) < axi_ready_percent;
      if (++waited > AXI_TIMEOUT)
        abort($sformatf("write 0x%03h: no response", address));
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output axi_result_t result);
    bit address_taken;
    bit answered;
    bit stalled;
    logic [33:0] held_response;
    int waited;
    address_taken = 1'b0;
    answered = 1'b0;
    stalled = 1'b0;
    waited = 0;
    result.response = ABORTED;
    result.data = '0;
    result.accepted = -1.0;
    @(negedge axi_clk);
    if (!axi_rst_n)
      return;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!answered) begin
      @(posedge axi_clk);
      if (axi_rst_n && stalled && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== held_response))
        fail($sformatf("read 0x%03h: the response changed before it was taken", address));
      stalled = axi_rst_n && s_axil_rvalid && !s_axil_rready;
      held_response = {s_axil_rresp, s_axil_rdata};
      if (axi_rst_n && s_axil_rvalid && s_axil_rready) begin
        if (!address_taken)
          fail($sformatf("read 0x%03h: rvalid before the address was taken", address));
        result.response = int'(s_axil_rresp);
        result.data = s_axil_rdata;
        answered = 1'b1;
      end
      if (axi_rst_n && s_axil_arvalid && s_axil_arready) begin
        address_taken = 1'b1;
        result.accepted = $realtime;
      end
      @(negedge axi_clk);
      if (!axi_rst_n)
        answered = 1'b1;
      s_axil_arvalid = !answered && !address_taken;
      s_axil_rready = answered || $urandom_range(0, 99) < axi_ready_percent;
      if (++waited > AXI_TIMEOUT)
        abort($sformatf("read 0x%03h: no response", address));
    end
  endtask

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      3: return "DECERR";
      default: return "no response";
    endcase
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input int response = OKAY,
                                input logic [3:0] strobe = 4'hf);
    axi_result_t result;
    axil_write(address, value, result, strobe);
    if (result.response != response)
      fail($sformatf("write 0x%03h = %h: %s, expected %s", address, value, response_name(result.response), response_name(response)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    axi_result_t result;
    axil_read(address, result);
    if (result.response != OKAY)
      fail($sformatf("read 0x%03h: %s, expected OKAY", address, response_name(result.response)));
    value = result.data;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value, input int response = OKAY);
    axi_result_t result;
    axil_read(address, result);
    if (result.response != response)
      fail($sformatf("read 0x%03h: %s, expected %s", address, response_name(result.response), response_name(response)));
    else if (result.data !== value)
      fail($sformatf("read 0x%03h: %h, expected %h", address, result.data, value));
  endtask

  task automatic check_core_registers();
    check_register(SCRATCH, expected_scratch);
    check_register(WINDOWS, expected_windows);
    check_register(OVERFLOW, {16'b0, expected_overflow});
    for (int lane = 0; lane < LANES; lane++)
      check_register(DROPS + 12'(4 * lane), expected_drops[lane]);
  endtask

  // A write and a read, started in the same cycle or a few apart. The read
  // must see the write when both arrived together or the write was taken no
  // later than the read.
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                                input int read_delay, input int write_delay);
    axi_result_t written;
    axi_result_t read;
    logic [31:0] expected;
    fork
      begin
        repeat (write_delay) @(posedge axi_clk);
        axil_write(address, new_value, written);
      end
      begin
        repeat (read_delay) @(posedge axi_clk);
        axil_read(address, read);
      end
    join
    expected = read_delay == write_delay || written.accepted <= read.accepted ? new_value : old_value;
    if (written.response != OKAY || read.response != OKAY)
      fail($sformatf("write and read of 0x%03h: %s and %s", address, response_name(written.response), response_name(read.response)));
    else if (read.data !== expected)
      fail($sformatf("read of 0x%03h beside a write (write taken at %0.3f, read at %0.3f): %h, expected %h",
                     address, written.accepted, read.accepted, read.data, expected));
  endtask

  // CLOCK AND RESET CONTROL
  function automatic real core_period_of(logic [31:0] setting);
    return ref_period * real'(setting[11:8]) / real'(setting[7:0]);
  endfunction

  function automatic void check_stream_outputs_low(string which);
    if (s_axis_tready || m_axis_nz_tvalid || m_axis_offset_tvalid)
      fail($sformatf("%s: s_axis_tready %b, m_axis_nz_tvalid %b, m_axis_offset_tvalid %b did not fall at once",
                     which, s_axis_tready, m_axis_nz_tvalid, m_axis_offset_tvalid));
  endfunction

  function automatic void check_axi_outputs_low(string which);
    if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
      fail($sformatf("%s: awready %b, wready %b, bvalid %b, arready %b, rvalid %b did not fall at once", which,
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
  endfunction

  // The source stops at once, so that no beat of the lost window reaches the
  // next one.
  task automatic start_core_reset();
    $display("sys_rst_n falls with s_axis_tready %b, m_axis_nz_tvalid %b, m_axis_offset_tvalid %b",
             s_axis_tready, m_axis_nz_tvalid, m_axis_offset_tvalid);
    expected_core_period = 0.0;
    core_reset_known = 1'b1;
    sys_rst_n = 1'b0;
    reset_fell = $realtime;
    forget_core_state();
    s_axis_tvalid <= 1'b0;
    #0.001;
    check_stream_outputs_low("sys_rst_n");
  endtask

  task automatic end_core_reset();
    sys_rst_n = 1'b1;
    release_pll($realtime);
  endtask

  function automatic void release_pll(real released);
    pll_released = released;
    core_reset_until = released + (LOCK_CYCLES - 2) * ref_period;
    core_reset_known = 1'b0;
  endfunction

  task automatic start_axi_reset();
    axi_rst_n = 1'b0;
    axi_reset_seen = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    #0.001;
    check_axi_outputs_low("axi_rst_n");
  endtask

  // Waits for PLL_STATUS to show lock and the core out of reset. Lock may not
  // come before 128 ref_clk cycles from the release. Two cycles are allowed
  // off, because a release by a register write is noted only at its response.
  task automatic wait_core_ready();
    logic [31:0] status;
    real started;
    real released;
    started = $realtime;
    released = pll_released;
    do begin
      read_register(PLL_STATUS, status);
      if (status[31:3] != '0)
        fail($sformatf("PLL_STATUS %h has bits set above bit 2", status));
      if (status[0] && $realtime < released + (LOCK_CYCLES - 2) * ref_period)
        fail($sformatf("PLL_STATUS shows lock %0.1f ns after release", $realtime - released));
      if ($realtime - started > 20000.0)
        abort($sformatf("the core did not leave reset; PLL_STATUS %h", status));
    end while (status[2:0] != 3'b001);
    $display("core out of reset %0.1f ns after release", $realtime - released);
    expected_core_period = core_period_of(pll_setting);
  endtask

  task automatic power_up(input real reset_ns = 200.0);
    #(reset_ns);
    axi_reset_seen = 1'b1;
    axi_rst_n = 1'b1;
    end_core_reset();

    // From a random start the reset tree's later stages take their reset on
    // the first core clock edges, since the clock is stopped until lock, so
    // the stream outputs are judged from then on.
    fork
      begin
        repeat (2) @(posedge core_clk_out);
        powered_up = 1'b1;
      end
    join_none
    wait_core_ready();
    repeat (300) @(posedge core_clk_out);
  endtask

  task automatic set_pll(input logic [31:0] setting);
    expected_core_period = 0.0;
    write_register(PLL_CTRL, 32'h1);
    core_reset_known = 1'b1;
    forget_core_state();
    write_register(PLL_CFG, setting);
    pll_setting = setting;
    check_register(PLL_CFG, setting);
    write_register(PLL_CTRL, 32'h0);
    release_pll($realtime);
    wait_core_ready();
  endtask

  // STIMULUS
  function automatic word_t random_record(int row);
    return make_record(row, int'($urandom_range(0, 2097151)), $urandom());
  endfunction

  function automatic void shuffle(ref word_t records[$]);
    for (int index = records.size() - 1; index > 0; index--) begin
      int other;
      word_t swap;
      other = int'($urandom_range(0, index));
      swap = records[index];
      records[index] = records[other];
      records[other] = swap;
    end
  endfunction

  // Each row's records together, rows in random order.
  function automatic void rows_together(ref word_t records[$], ref int counts[ROWS]);
    int order[ROWS];
    foreach (order[index])
      order[index] = index;
    for (int index = ROWS - 1; index > 0; index--) begin
      int other;
      int swap;
      other = int'($urandom_range(0, index));
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    foreach (order[index])
      for (int entry = 0; entry < counts[order[index]]; entry++)
        records.push_back(random_record(order[index]));
  endfunction

  // Every row 2 to 4 nonzeros, 6,144 in all, which fills every lane's chunks.
  function automatic void workload_window(ref word_t records[$]);
    int counts[ROWS];
    foreach (counts[row])
      counts[row] = 3;
    for (int step = 0; step < 2 * ROWS; step++) begin
      int up;
      int down;
      up = int'($urandom_range(0, ROWS - 1));
      down = int'($urandom_range(0, ROWS - 1));
      if (up != down && counts[up] < 4 && counts[down] > 2) begin
        counts[up]++;
        counts[down]--;
      end
    end
    rows_together(records, counts);
  endfunction

  function automatic void queue_records(ref word_t records[$], input int packing, input bit last = 1'b1,
                                        input int idle = 0);
    int index;
    bit first;
    index = 0;
    first = 1'b1;
    if (records.size() == 0 && last) begin
      beat_t beat;
      beat.data = {8{$urandom()}};
      beat.present = '0;
      beat.last = 1'b1;
      beat.idle = idle;
      source_queue.push_back(beat);
      return;
    end
    while (index < records.size()) begin
      beat_t beat;
      int single;
      beat.present = '0;
      beat.idle = first ? idle : 0;
      first = 1'b0;
      single = int'($urandom_range(0, 3));
      for (int slot = 0; slot < 4; slot++) begin
        bit take;
        beat.data[64*slot +: 64] = {$urandom(), $urandom()};
        case (packing)
          PACK_FULL: take = 1'b1;
          PACK_RANDOM: take = $urandom_range(0, 99) < 70;
          default: take = slot == single;
        endcase
        if (take && index < records.size()) begin
          beat.data[64*slot +: 64] = records[index];
          beat.present[slot] = 1'b1;
          index++;
        end
      end
      beat.last = last && index == records.size();
      source_queue.push_back(beat);
    end
  endfunction

  task automatic queue_workload();
    word_t records[$];
    workload_window(records);
    queue_records(records, PACK_FULL);
  endtask

  task automatic queue_random_window(input int count, input int packing);
    word_t records[$];
    int counts[ROWS];
    int row;
    foreach (counts[index])
      counts[index] = 0;
    while (records.size() < count) begin
      row = int'($urandom_range(0, ROWS - 1));
      if (counts[row] < 4) begin
        counts[row]++;
        records.push_back(random_record(row));
      end
    end
    queue_records(records, packing);
  endtask

  // Waits until the source is empty and both streams have given every window.
  task automatic wait_idle(input real limit_ns = 100000.0);
    real started;
    started = $realtime;
    while (source_queue.size() > 0 || source_busy || window_open || pair_queue.size() > 0 || offset_queue.size() > 0) begin
      @(posedge axi_clk);
      if ($realtime - started > limit_ns)
        abort($sformatf("outputs incomplete after %0.0f ns: %0d beats to send, %0d pair and %0d offset windows owed",
                        limit_ns, source_queue.size(), pair_queue.size(), offset_queue.size()));
    end
  endtask

  task automatic drain_streams();
    pair_ready_percent = 100;
    offset_ready_percent = 100;
    wait_idle();
  endtask

  task automatic wait_records(input longint count);
    real started;
    longint target;
    started = $realtime;
    target = records_taken + count;
    while (records_taken < target) begin
      @(posedge axi_clk);
      if ($realtime - started > 50000.0)
        abort("s_axis stopped taking records");
    end
  endtask

  function automatic real insert_rate(smb_expected window);
    return real'(window.records) / real'(window.insert_last - window.insert_first + 1);
  endfunction

  function automatic real compact_rate(smb_expected window);
    return real'(window.pairs.size()) / real'(window.pairs_last - window.pairs_first + 1);
  endfunction

  // RUNS
  task automatic run_workload();
    real insert_lowest;
    real compact_lowest;
    power_up();
    closed.delete();
    queue_workload();
    queue_workload();
    wait_idle();
    insert_lowest = 1.0e9;
    compact_lowest = 1.0e9;
    foreach (closed[index]) begin
      $display("window %0d: %0d records, insert %0.4f over %0d cycles, compaction %0.4f over %0d cycles",
               closed[index].number, closed[index].records, insert_rate(closed[index]),
               closed[index].insert_last - closed[index].insert_first + 1, compact_rate(closed[index]),
               closed[index].pairs_last - closed[index].pairs_first + 1);
      if (closed[index].pairs.size() != 6144)
        fail($sformatf("window %0d kept %0d of 6144 records", closed[index].number, closed[index].pairs.size()));
      if (closed[index].insert_last - closed[index].insert_first + 1 != 1536)
        fail($sformatf("window %0d: 1536 input beats took %0d cycles, not one a cycle", closed[index].number,
                       closed[index].insert_last - closed[index].insert_first + 1));
      if (closed[index].pairs_last - closed[index].pairs_first + 1 != 1536)
        fail($sformatf("window %0d: 1536 m_axis_nz beats took %0d cycles, not one a cycle", closed[index].number,
                       closed[index].pairs_last - closed[index].pairs_first + 1));
      if (insert_rate(closed[index]) < insert_lowest)
        insert_lowest = insert_rate(closed[index]);
      if (compact_rate(closed[index]) < compact_lowest)
        compact_lowest = compact_rate(closed[index]);
    end
    $display("FIGURE insert_rate %0.4f", insert_lowest);
    $display("FIGURE compact_rate %0.4f", compact_lowest);
    check_core_registers();
  endtask

  task automatic run_shuffled();
    word_t records[$];
    int counts[ROWS];
    power_up();
    closed.delete();
    foreach (counts[row])
      counts[row] = int'($urandom_range(1, 4));
    rows_together(records, counts);
    shuffle(records);
    queue_records(records, PACK_FULL);
    records.delete();
    queue_random_window(3000, PACK_RANDOM);
    wait_idle();
    $display("shuffled window: %0d records, insert %0.4f, compaction %0.4f", closed[0].records,
             insert_rate(closed[0]), compact_rate(closed[0]));
    check_core_registers();

    // Only the dense windows are held to one m_axis_nz beat a cycle, since the
    // shuffled ones above do not keep each row's records together.
    dense_windows();
    backlog_windows();
  endtask

  task automatic run_same_row();
    word_t records[$];
    int row;
    int lane;
    longint span;
    power_up();

    // one row, one record a beat
    closed.delete();
    row = int'($urandom_range(0, ROWS - 1));
    for (int index = 0; index < 192; index++)
      records.push_back(random_record(row));
    queue_records(records, PACK_SINGLE);
    wait_idle();
    span = closed[0].insert_last - closed[0].insert_first + 1;
    $display("192 records of row %0d taken in %0d cycles", row, span);
    if (span > 192 + 8)
      fail($sformatf("192 back-to-back records of one row took %0d cycles, not one a cycle", span));

    // one row, four records a beat
    records.delete();
    row = int'($urandom_range(0, ROWS - 1));
    for (int index = 0; index < 96; index++)
      records.push_back(random_record(row));
    queue_records(records, PACK_FULL);

    // every row of one lane, back to back
    records.delete();
    lane = int'($urandom_range(0, LANES - 1));
    for (int local_row = 0; local_row < 128; local_row++)
      for (int entry = 0; entry < 3; entry++)
        records.push_back(random_record(16 * local_row + lane));
    shuffle(records);
    queue_records(records, PACK_FULL);

    // three rows of one lane interleaved, one record a beat
    records.delete();
    lane = int'($urandom_range(0, LANES - 1));
    for (int index = 0; index < 150; index++)
      records.push_back(random_record(16 * int'($urandom_range(0, 2)) + lane));
    queue_records(records, PACK_SINGLE);

    // two rows of one lane alternating within full beats
    records.delete();
    lane = int'($urandom_range(0, LANES - 1));
    for (int index = 0; index < 120; index++)
      records.push_back(random_record(16 * (index % 2) + 32 + lane));
    queue_records(records, PACK_FULL);
    wait_idle();
    check_core_registers();
  endtask

  // Lanes 0 and 9 are left with one free chunk: 127 rows of one record take
  // 254 chunks and a fifth record on the first row takes one more.
  task automatic run_overflow();
    word_t records[$];
    logic [31:0] value;
    logic [31:0] drops_after_clear;
    int drops_before;
    int long_row;
    real started;
    bit new_row_beat[2][4];
    new_row_beat = '{'{1, 1, 0, 1}, '{1, 0, 1, 1}};   // 1 for the new row
    power_up();
    for (int local_row = 0; local_row < 127; local_row++) begin
      records.push_back(random_record(16 * local_row));
      records.push_back(random_record(16 * local_row + 9));
    end
    for (int entry = 0; entry < 4; entry++) begin
      records.push_back(random_record(0));
      records.push_back(random_record(9));
    end
    for (int index = 0; index < 300; index++)
      records.push_back(random_record(16 * int'($urandom_range(0, 127)) + 2 + int'($urandom_range(0, 6))));
    queue_records(records, PACK_RANDOM, 1'b0);

    // new rows that need two chunks
    records.delete();
    records.push_back(random_record(16 * 127));
    records.push_back(random_record(16 * 127 + 9));
    queue_records(records, PACK_SINGLE, 1'b0, 64);

    // records of a row with room, then the one free chunk taken
    for (int entry = 0; entry < 4; entry++) begin
      records.delete();
      records.push_back(random_record(16));
      queue_records(records, PACK_SINGLE, 1'b0, 32);
    end
    records.delete();
    for (int entry = 0; entry < 4; entry++)
      records.push_back(random_record(16 * 127));
    for (int entry = 0; entry < 4; entry++)
      records.push_back(random_record(0));
    queue_records(records, PACK_SINGLE, 1'b0, 64);
    records.delete();
    records.push_back(random_record(16 * 100 + 9));
    records.push_back(random_record(9));
    queue_records(records, PACK_SINGLE, 1'b1, 64);
    wait_idle();
    $display("overflow window: %0d records, %0d kept", closed[0].records, closed[0].pairs.size());
    check_core_registers();

    // clear one flag, then the other
    write_register(OVERFLOW, 32'h0000_0200);
    expected_overflow[9] = 1'b0;
    check_register(OVERFLOW, {16'b0, expected_overflow});
    write_register(OVERFLOW, 32'h0);
    check_register(OVERFLOW, {16'b0, expected_overflow});
    write_register(OVERFLOW, 32'hffff_ffff);
    expected_overflow = '0;
    check_register(OVERFLOW, 32'h0);

    // Every lane is left with one free chunk. A new row then arrives twice in
    // a row and on both sides of a row with room, one lane at a time so that
    // the lane takes them on consecutive cycles. Every record of the new row
    // must be dropped, although a chunk is free.
    records.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int local_row = 0; local_row < 127; local_row++)
        records.push_back(random_record(16 * local_row + lane));
      for (int entry = 0; entry < 4; entry++)
        records.push_back(random_record(lane));
    end
    shuffle(records);
    queue_records(records, PACK_FULL, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      for (int order = 0; order < 2; order++) begin
        records.delete();
        foreach (new_row_beat[order][slot])
          records.push_back(random_record(new_row_beat[order][slot] ? 16 * 127 + lane : lane));
        queue_records(records, PACK_FULL, lane == LANES - 1 && order == 1, lane == 0 && order == 0 ? 64 : 12);
      end
    wait_idle();
    check_core_registers();

    // every chunk must be free again
    queue_workload();
    wait_idle();
    check_core_registers();

    // A long row in lane 3 keeps dropping at one record a cycle while the
    // flag is cleared, so the flag must be set again afterwards.
    records.delete();
    long_row = 16 * int'($urandom_range(0, 127)) + 3;
    for (int index = 0; index < 1400; index++)
      records.push_back(random_record(long_row));
    drops_before = expected_drops[3];
    queue_records(records, PACK_FULL);
    started = $realtime;
    do begin
      read_register(DROPS + 12'(4 * 3), value);
      if ($realtime - started > 20000.0)
        abort("lane 3 did not drop");
    end while (value == drops_before);
    write_register(OVERFLOW, 32'h0000_0008);
    read_register(DROPS + 12'(4 * 3), drops_after_clear);
    wait_idle();
    expected_overflow[3] = expected_drops[3] > drops_after_clear;
    if (!expected_overflow[3])
      $display("note: lane 3 stopped dropping before its flag was cleared");
    check_core_registers();

    // all of lane 3 again
    records.delete();
    for (int local_row = 0; local_row < 128; local_row++)
      for (int entry = 0; entry < 4; entry++)
        records.push_back(random_record(16 * local_row + 3));
    queue_records(records, PACK_FULL);
    wait_idle();
    if (closed[closed.size() - 1].pairs.size() != 512)
      fail("lane 3 did not take 512 records after the overflow");
    check_core_registers();
  endtask

  // Each lane takes part of its chunks in one window and all of them in the
  // next, in three rounds from a few chunks to nearly all. A chunk that came
  // back to the free list under a wrong number is then taken twice, and two
  // rows overwrite each other.
  task automatic run_reuse();
    word_t records[$];
    int low;
    int high;
    int chunks;
    int target;
    int entries;
    int local_row;
    bit used[128];
    power_up();
    for (int round = 0; round < 3; round++) begin
      low = round == 0 ? 20 : round == 1 ? 100 : 200;
      high = round == 0 ? 100 : round == 1 ? 200 : 255;
      records.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        target = int'($urandom_range(low, high));
        chunks = 0;
        foreach (used[row])
          used[row] = 1'b0;
        while (chunks + 2 <= target) begin
          entries = int'($urandom_range(1, 8));
          if (entries > 4 && chunks + 3 > target)
            entries = 4;
          do
            local_row = int'($urandom_range(0, 127));
          while (used[local_row]);
          used[local_row] = 1'b1;
          chunks += entries > 4 ? 3 : 2;
          for (int entry = 0; entry < entries; entry++)
            records.push_back(random_record(16 * local_row + lane));
        end
      end
      shuffle(records);
      queue_records(records, PACK_RANDOM);
      queue_workload();
    end
    wait_idle();
    check_core_registers();
  endtask

  task automatic queue_one_record(input int row);
    word_t records[$];
    records.push_back(random_record(row));
    queue_records(records, PACK_SINGLE);
  endtask

  task automatic wait_closed(input int count, input string what);
    real started;
    started = $realtime;
    while (closed.size() < count) begin
      @(posedge core_clk_out);
      if ($realtime - started > 60000.0)
        abort($sformatf("%s: the window was not taken", what));
    end
  endtask

  // Waits until one stream has given every closed window, the other held.
  task automatic wait_stream_done(input bit pairs, input string what);
    real started;
    string free_stream;
    free_stream = pairs ? "m_axis_nz" : "m_axis_offset";
    started = $realtime;
    while (pairs ? pair_queue.size() > 0 : offset_queue.size() > 0) begin
      @(posedge core_clk_out);
      if ($realtime - started > 60000.0)
        abort($sformatf("%s: %s stopped", what, free_stream));
    end
  endtask

  task automatic run_backpressure();
    word_t records[$];
    longint taken_before;
    int windows_before;
    string what;
    power_up();

    // random tready on both streams
    pair_ready_percent = 50;
    offset_ready_percent = 70;
    queue_random_window(2000, PACK_RANDOM);
    wait_idle();
    pair_ready_percent = 20;
    offset_ready_percent = 35;
    queue_random_window(800, PACK_FULL);
    wait_idle();

    // Offsets held until the pairs' tlast, then pairs held until the offsets'
    // tlast. A full window has a one-record window behind it, which must wait
    // because the held stream's buffers fill. A one-record window of row 0
    // has an empty window behind it, which may be taken.
    for (int order = 0; order < 2; order++)
      for (int size = 0; size < 3; size++) begin
        pair_ready_percent = order == 0 ? 100 : 0;
        offset_ready_percent = order == 0 ? 0 : 100;
        what = order == 0 ? "m_axis_offset held" : "m_axis_nz held";
        windows_before = closed.size();
        case (size)
          0: begin
            what = {what, ", full window"};
            queue_workload();
            queue_one_record(int'($urandom_range(0, ROWS - 1)));
          end
          1: begin
            what = {what, ", 2,000 records"};
            queue_random_window(2000, PACK_FULL);
            queue_random_window(64, PACK_FULL);
          end
          default: begin
            what = {what, ", one record in row 0"};
            queue_one_record(0);
            records.delete();
            queue_records(records, PACK_FULL);
          end
        endcase
        wait_closed(windows_before + 1, what);
        taken_before = beats_taken;
        wait_stream_done(order == 0, what);
        repeat (200) @(posedge core_clk_out);
        if (size < 2 && beats_taken != taken_before)
          fail($sformatf("%s: s_axis took the next window", what));
        pair_ready_percent = 100;
        offset_ready_percent = 100;
        wait_idle();
      end

    // An empty window and the next one at once with the offsets held, so
    // that the next window's record of row 0 waits while the count pass is
    // stopped
    pair_ready_percent = 100;
    offset_ready_percent = 0;
    windows_before = closed.size();
    records.delete();
    queue_records(records, PACK_FULL);
    queue_one_record(0);
    queue_random_window(300, PACK_RANDOM);
    wait_closed(windows_before + 1, "empty window with m_axis_offset held");
    repeat (400) @(posedge core_clk_out);
    offset_ready_percent = 100;
    wait_idle();
    check_core_registers();
  endtask

  task automatic run_windows();
    word_t records[$];
    longint taken_before;
    int windows_before;
    int counts[ROWS];
    int empty_groups[3];
    int group;
    int beats;
    longint span;
    smb_expected window;
    empty_groups = '{1, 4, 12};
    power_up();

    // Each row's records together, with whole groups of 16 rows empty. The
    // input must still take one beat a cycle. An empty group reaches the
    // merger as a short chain beat that the packing needs a few cycles to
    // absorb, so m_axis_nz is allowed eight lost cycles for each.
    foreach (empty_groups[round]) begin
      records.delete();
      foreach (counts[row])
        counts[row] = int'($urandom_range(2, 4));
      for (int index = 0; index < empty_groups[round]; index++) begin
        do
          group = int'($urandom_range(0, ROWS / 16 - 1));
        while (counts[16 * group] == 0);
        for (int lane = 0; lane < LANES; lane++)
          counts[16 * group + lane] = 0;
      end
      rows_together(records, counts);
      queue_records(records, PACK_FULL);
      wait_idle();
      window = closed[closed.size() - 1];
      beats = (window.records + 3) / 4;
      span = window.insert_last - window.insert_first + 1;
      if (span != beats)
        fail($sformatf("window %0d: %0d input beats took %0d cycles, not one a cycle", window.number, beats, span));
      span = window.pairs_last - window.pairs_first + 1;
      $display("window %0d with %0d empty groups: %0d m_axis_nz beats over %0d cycles", window.number,
               empty_groups[round], window.pair_beats(), span);
      if (span > window.pair_beats() + 8 * empty_groups[round])
        fail($sformatf("window %0d: %0d m_axis_nz beats took %0d cycles with %0d empty groups", window.number,
                       window.pair_beats(), span, empty_groups[round]));
    end

    // empty windows back to back
    for (int index = 0; index < 3; index++)
      queue_records(records, PACK_FULL);

    // one-record windows back to back
    for (int index = 0; index < 3; index++) begin
      records.delete();
      records.push_back(random_record(int'($urandom_range(0, ROWS - 1))));
      queue_records(records, PACK_SINGLE);
    end

    // single-row windows, the first and the last row
    records.delete();
    for (int index = 0; index < 7; index++)
      records.push_back(random_record(ROWS - 1));
    queue_records(records, PACK_RANDOM);
    records.delete();
    for (int index = 0; index < 5; index++)
      records.push_back(random_record(0));
    queue_records(records, PACK_FULL);
    wait_idle();

    // the last records of a window on the rows that are walked first
    for (int index = 0; index < 2; index++) begin
      records.delete();
      for (int count = 0; count < 400; count++)
        records.push_back(random_record(16 + int'($urandom_range(0, ROWS - 17))));
      for (int lane = 0; lane < 4 * (index + 1); lane++)
        records.push_back(random_record(lane));
      queue_records(records, index == 0 ? PACK_SINGLE : PACK_FULL);
    end
    records.delete();
    records.push_back(random_record(5));
    queue_records(records, PACK_SINGLE);
    wait_idle();

    // s_axis_tready stays low from tlast while the window cannot finish
    pair_ready_percent = 0;
    offset_ready_percent = 0;
    queue_random_window(1600, PACK_FULL);
    records.delete();
    queue_records(records, PACK_FULL);
    while (window_open || source_queue.size() > 0)
      @(posedge core_clk_out);
    taken_before = beats_taken;
    repeat (600) @(posedge core_clk_out);
    if (beats_taken != taken_before)
      fail("s_axis took a beat of the next window while the last one was still in compaction");
    pair_ready_percent = 100;
    offset_ready_percent = 100;
    wait_idle();

    // Empty windows back to back with tvalid high and both streams held. The
    // offsets of the first cannot leave, so its compaction cannot finish and
    // no beat may follow its tlast.
    pair_ready_percent = 0;
    offset_ready_percent = 0;
    windows_before = closed.size();
    records.delete();
    for (int index = 0; index < 3; index++)
      queue_records(records, PACK_FULL);
    wait_closed(windows_before + 1, "empty windows with both streams held");
    taken_before = beats_taken;
    repeat (600) @(posedge core_clk_out);
    if (beats_taken != taken_before)
      fail("s_axis took a beat after an empty window's tlast while both streams were held");
    pair_ready_percent = 100;
    offset_ready_percent = 100;
    wait_idle();
    check_core_registers();

    // small windows closing group 126 or 127
    last_group_windows();

    // short upstream beats before a second upstream visit
    second_visit_windows();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] patterns[5];
    logic [11:0] unlisted[8];
    power_up();
    axi_ready_percent = 40;

    // reset values
    check_register(ID, ID_VALUE);
    check_register(PLL_CTRL, 32'h0);
    check_register(PLL_CFG, PLL_CFG_RESET);
    check_register(PLL_STATUS, 32'h1);
    check_core_registers();

    // unlisted addresses
    unlisted = '{12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    foreach (unlisted[index]) begin
      write_register(unlisted[index], 32'hffff_ffff);
      check_register(unlisted[index], 32'h0);
    end

    // scratch
    patterns = '{32'hffff_ffff, 32'h0, 32'ha5a5_a5a5, 32'h5a5a_5a5a, $urandom()};
    foreach (patterns[index]) begin
      write_register(SCRATCH, patterns[index]);
      expected_scratch = patterns[index];
      check_register(SCRATCH, expected_scratch);
    end
    write_register(SCRATCH, 32'h1234_5678, OKAY, 4'b0001);
    expected_scratch = 32'h1234_5678;
    check_register(SCRATCH, expected_scratch);

    // read-only registers keep their values; their write response is not specified
    begin
      axi_result_t ignored;
      axil_write(ID, 32'h0, ignored);
      axil_write(PLL_STATUS, 32'hffff_ffff, ignored);
      axil_write(WINDOWS, 32'hffff_ffff, ignored);
    end
    check_register(ID, ID_VALUE);
    check_register(PLL_STATUS, 32'h1);
    check_core_registers();

    // a write clears a drop count
    write_register(DROPS + 12'h00C, 32'hffff_ffff);
    expected_drops[3] = 0;
    check_core_registers();

    // windows count
    queue_random_window(40, PACK_RANDOM);
    queue_random_window(0, PACK_FULL);
    queue_random_window(200, PACK_FULL);
    wait_idle();
    check_core_registers();

    // PLL_CFG is refused while the PLL runs
    write_register(PLL_CFG, 32'h0000_0210, SLVERR);
    check_register(PLL_CFG, PLL_CFG_RESET);

    // a write and a read in the same cycle, then in either order a cycle apart
    write_and_read(SCRATCH, expected_scratch, 32'hc001_d00d, 0, 0);
    write_and_read(SCRATCH, 32'hc001_d00d, 32'h0bad_f00d, 0, 1);
    write_and_read(SCRATCH, 32'h0bad_f00d, 32'h600d_cafe, 1, 0);
    expected_scratch = 32'h600d_cafe;
    check_register(SCRATCH, expected_scratch);

    // the PLL held: core registers refused, PLL_CFG accepted
    expected_core_period = 0.0;
    write_register(PLL_CTRL, 32'h1);
    core_reset_known = 1'b1;
    forget_core_state();
    check_register(PLL_CTRL, 32'h1);
    repeat (20) @(posedge axi_clk);
    check_register(PLL_STATUS, 32'h6);
    check_register(SCRATCH, 32'h0, SLVERR);
    check_register(WINDOWS, 32'h0, SLVERR);
    write_register(SCRATCH, 32'h1, SLVERR);
    write_and_read(PLL_CFG, PLL_CFG_RESET, 32'h0000_0210, 0, 0);
    pll_setting = 32'h0000_0210;
    check_register(PLL_CFG, pll_setting);

    // released, the PLL relocks at 800 MHz
    write_register(PLL_CTRL, 32'h0);
    release_pll($realtime);
    wait_core_ready();
    check_register(PLL_CFG, pll_setting);
    check_core_registers();
    repeat (50) @(posedge core_clk_out);
    queue_random_window(500, PACK_FULL);
    wait_idle();
    check_core_registers();

    // back to 850 MHz
    set_pll(PLL_CFG_RESET);
    repeat (50) @(posedge core_clk_out);
    queue_random_window(300, PACK_RANDOM);
    wait_idle();
    check_register(PLL_STATUS, 32'h1);
    check_core_registers();
  endtask

  // sys_rst_n falls in the cycle that a core register access is taken, so
  // that the access is still waiting for the core.
  task automatic core_reset_at_access(input bit write, input bit other_checks, input logic [11:0] address = SCRATCH);
    axi_result_t result;
    logic [31:0] status;
    fork
      begin
        if (write)
          axil_write(address, 32'h7777_7777, result);
        else
          axil_read(address, result);
      end
      begin
        do
          @(posedge axi_clk);
        while (!(write ? s_axil_awvalid && s_axil_awready : s_axil_arvalid && s_axil_arready));
        #(0.3);
        start_core_reset();
      end
    join
    if (result.response != SLVERR)
      fail($sformatf("%s of 0x%03h pending at sys_rst_n: %s, expected SLVERR", write ? "write" : "read", address,
                     response_name(result.response)));
    if (other_checks) begin
      check_register(ID, ID_VALUE);
      check_register(PLL_STATUS, 32'h6);
      check_register(SCRATCH, 32'h0, SLVERR);
      write_register(PLL_CFG, 32'h0000_0422);
      pll_setting = 32'h0000_0422;
    end
  endtask

  task automatic hold_core_reset();
    if ($realtime > reset_fell + SYS_RESET_NS)
      fail($sformatf("the checks in reset took %0.1f ns, longer than the reset", $realtime - reset_fell));
    else
      #(reset_fell + SYS_RESET_NS - $realtime);
    end_core_reset();
  endtask

  task automatic run_reset_core();
    longint pairs_before;
    power_up();

    // in the insert phase, with an access waiting for the core
    queue_random_window(3000, PACK_FULL);
    wait_records(1200);
    core_reset_at_access(1'b1, 1'b1);
    queue_random_window(900, PACK_FULL);
    hold_core_reset();
    wait_core_ready();
    wait_idle();
    check_register(PLL_CFG, pll_setting);
    check_core_registers();

    // in compaction, with both streams valid
    pair_ready_percent = 60;
    offset_ready_percent = 60;
    queue_random_window(3000, PACK_FULL);
    pairs_before = pair_beats_taken;
    while (window_open || source_queue.size() > 0 || pair_beats_taken < pairs_before + 100
           || !(m_axis_nz_tvalid && m_axis_offset_tvalid))
      @(posedge core_clk_out);
    core_reset_at_access(1'b0, 1'b0);
    pair_ready_percent = 100;
    offset_ready_percent = 100;
    queue_workload();
    hold_core_reset();
    wait_core_ready();
    wait_idle();
    check_register(PLL_CFG, pll_setting);
    check_core_registers();

    // at once, with no access
    queue_random_window(2000, PACK_RANDOM);
    wait_records(700);
    #(0.37);
    start_core_reset();
    queue_random_window(600, PACK_SINGLE);
    #(SYS_RESET_NS);
    end_core_reset();
    wait_core_ready();
    wait_idle();
    check_register(PLL_CFG, pll_setting);
    check_core_registers();
  endtask

  // axi_rst_n falls in each cycle of a SCRATCH write in turn. The write must
  // land whole or not at all, and the streams and the PLL must not notice.
  task automatic run_reset_axi();
    axi_result_t result;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int cycles;
    real started;
    power_up();
    set_pll(32'h0000_0422);

    // latency of a core register write
    started = $realtime;
    write_register(SCRATCH, 32'h0);
    expected_scratch = 32'h0;
    cycles = int'(($realtime - started) / AXI_PERIOD);
    $display("SCRATCH write took %0d axi_clk cycles", cycles);

    pair_ready_percent = 60;
    offset_ready_percent = 80;
    queue_random_window(3000, PACK_FULL);
    queue_random_window(3000, PACK_RANDOM);
    for (int step = 1; step <= cycles + 2; step++) begin
      old_value = expected_scratch;
      new_value = ~old_value ^ (32'h0101_0101 * step);
      fork
        axil_write(SCRATCH, new_value, result);
        begin
          repeat (step) @(posedge axi_clk);
          #(0.4 * AXI_PERIOD);
          start_axi_reset();
          #(AXI_RESET_CYCLES * AXI_PERIOD);
          axi_rst_n = 1'b1;
        end
      join
      if (result.response != ABORTED && result.response != OKAY)
        fail($sformatf("SCRATCH write cut by axi_rst_n: %s", response_name(result.response)));
      read_register(SCRATCH, value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("axi_rst_n in cycle %0d of a write: SCRATCH %h, neither %h nor %h", step, value, old_value, new_value));
      if (result.response == OKAY && value !== new_value)
        fail($sformatf("axi_rst_n in cycle %0d: the write was answered OKAY but SCRATCH is %h", step, value));
      new_value = $urandom();
      write_register(SCRATCH, new_value);
      expected_scratch = new_value;
      check_register(SCRATCH, expected_scratch);
    end
    check_register(PLL_CFG, pll_setting);
    check_register(PLL_CTRL, 32'h0);
    check_register(PLL_STATUS, 32'h1);

    // alone, at its shortest, with a read in the first cycle after
    #(0.7);
    start_axi_reset();
    #(AXI_RESET_CYCLES * AXI_PERIOD);
    axi_rst_n = 1'b1;
    check_register(ID, ID_VALUE);
    check_register(PLL_CFG, pll_setting);
    wait_idle();
    check_core_registers();
    pair_ready_percent = 100;
    offset_ready_percent = 100;

    // with the PLL held, the reset also restores PLL_CTRL and PLL_CFG
    expected_core_period = 0.0;
    write_register(PLL_CTRL, 32'h1);
    core_reset_known = 1'b1;
    forget_core_state();
    write_register(PLL_CFG, 32'h0000_0210);
    #(0.9);
    started = $realtime;
    start_axi_reset();
    #(AXI_RESET_CYCLES * AXI_PERIOD);
    axi_rst_n = 1'b1;
    pll_setting = PLL_CFG_RESET;
    release_pll(started);
    check_register(PLL_CTRL, 32'h0);
    check_register(PLL_CFG, PLL_CFG_RESET);
    wait_core_ready();
    queue_random_window(500, PACK_FULL);
    wait_idle();
    check_core_registers();
  endtask

  task automatic start_both_resets();
    expected_core_period = 0.0;
    core_reset_known = 1'b1;
    sys_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_reset_seen = 1'b1;
    reset_fell = $realtime;
    forget_core_state();
    s_axis_tvalid <= 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    #0.001;
    check_stream_outputs_low("both resets");
    check_axi_outputs_low("both resets");
  endtask

  task automatic end_both_resets();
    axi_rst_n = 1'b1;
    end_core_reset();
    pll_setting = PLL_CFG_RESET;
  endtask

  // Both resets at their shortest, from the start and twice in traffic.
  task automatic run_reset_both();
    longint pairs_before;
    axi_result_t result;

    // A random start state. The PLL is held from the start, since random
    // settings could stop its model, and axi_rst_n falls after 0.5 ns so
    // that the AXI side sees a reset edge.
    axi_rst_n = 1'b1;
    for (int step = 0; step < 40; step++) begin
      s_axis_tdata <= {8{$urandom()}};
      s_axis_tkeep <= {4{$urandom()}};
      s_axis_tvalid <= $urandom_range(0, 1);
      s_axis_tlast <= $urandom_range(0, 1);
      s_axil_awvalid = $urandom_range(0, 1);
      s_axil_wvalid = $urandom_range(0, 1);
      s_axil_arvalid = $urandom_range(0, 1);
      s_axil_awaddr = 12'($urandom());
      s_axil_araddr = 12'($urandom());
      s_axil_wdata = $urandom();
      if (step == 0) begin
        #0.5;
        start_axi_reset();
        #(SYS_RESET_NS / 40.0 - 0.501);
      end
      else
        #(SYS_RESET_NS / 40.0);
    end
    s_axis_tvalid <= 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    forget_core_state();
    queue_random_window(300, PACK_FULL);
    end_both_resets();

    // The core's reset synchronizers saw no edge of sys_rst_n, so the stream
    // outputs are judged only once the core clock has run.
    fork
      begin
        repeat (2) @(posedge core_clk_out);
        powered_up = 1'b1;
      end
    join_none
    check_register(ID, ID_VALUE);
    wait_core_ready();
    check_register(PLL_CTRL, 32'h0);
    check_register(PLL_CFG, PLL_CFG_RESET);
    wait_idle();
    check_core_registers();
    set_pll(32'h0000_0422);
    write_register(SCRATCH, 32'h3c3c_3c3c);
    expected_scratch = 32'h3c3c_3c3c;

    // in the insert phase
    queue_random_window(3000, PACK_FULL);
    wait_records(1000 + $urandom_range(0, 1000));
    #(0.29);
    start_both_resets();
    queue_random_window(800, PACK_RANDOM);
    #(SYS_RESET_NS);
    end_both_resets();
    check_register(ID, ID_VALUE);
    check_register(PLL_CFG, PLL_CFG_RESET);
    wait_core_ready();
    wait_idle();
    check_register(PLL_CTRL, 32'h0);
    check_core_registers();

    // in compaction, with a core register write in flight
    pair_ready_percent = 70;
    offset_ready_percent = 40;
    queue_random_window(2500, PACK_FULL);
    pairs_before = pair_beats_taken;
    while (window_open || source_queue.size() > 0 || pair_beats_taken == pairs_before)
      @(posedge core_clk_out);
    repeat ($urandom_range(1, 300)) @(posedge core_clk_out);
    fork
      axil_write(SCRATCH, 32'h4242_4242, result);
      begin
        repeat ($urandom_range(1, 8)) @(posedge axi_clk);
        #(0.5);
        start_both_resets();
      end
    join
    pair_ready_percent = 100;
    offset_ready_percent = 100;
    queue_random_window(1000, PACK_FULL);
    #(SYS_RESET_NS);
    end_both_resets();
    check_register(SCRATCH, 32'h0, SLVERR);
    wait_core_ready();
    wait_idle();
    check_core_registers();

    // PLL settings against the release of sys_rst_n
    write_release_sweep();
    reset_release_sweep();
  endtask

  // DROP COUNT CLEARS
  localparam int ROW_ENTRIES_MAX = 1020;     // entries of one row that a lane's 256 chunks hold
  localparam int PROBE_WRITE_DELAY = 16;     // axi_clk cycles from a probe's start to its write
  localparam int PROBE_SPAN = 64;            // core cycles over which a probe's record is moved
  localparam int SETTLE_CYCLES = 120;        // core cycles for a lone record to reach its count

  real probe_phase = -1.0;

  // 127 rows of one record take 254 chunks and a fifth record on row 0 takes
  // one more, so each lane is left with one free chunk. A record of local
  // row 127 then needs two and is always dropped.
  function automatic void fill_lanes(ref word_t records[$], input logic [15:0] lanes);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        for (int local_row = 0; local_row < 127; local_row++)
          records.push_back(random_record(16 * local_row + lane));
        for (int entry = 0; entry < 4; entry++)
          records.push_back(random_record(lane));
      end
  endfunction

  function automatic word_t dropped_record(int lane);
    return random_record(16 * 127 + lane);
  endfunction

  // A probe drops a record of a full lane in a chosen core cycle against a
  // write that starts at a fixed point. core_clk runs at exactly twice
  // axi_clk, so with the phase held and both taken at once, a record taken
  // in a given core cycle and the write always meet the same way. A first
  // record is dropped well before, so that the write has something to clear.
  task automatic drop_against_write(input int lane, input logic [11:0] address, input logic [31:0] value,
                                    input int offset);
    word_t records[$];
    axi_result_t result;
    real start;
    real phase;
    longint first_cycle;
    records.push_back(dropped_record(lane));
    queue_records(records, PACK_SINGLE, 1'b0);
    repeat (SETTLE_CYCLES) @(posedge core_clk_out);
    expected_overflow[lane] = 1'b1;

    @(negedge axi_clk);
    start = $realtime;
    first_cycle = core_cycle;
    phase = start - last_core_edge;
    if (probe_phase < 0.0)
      probe_phase = phase;
    else if (phase > probe_phase + 0.002 || phase < probe_phase - 0.002)
      abort($sformatf("core_clk moved against axi_clk from %0.3f to %0.3f ns", probe_phase, phase));
    fork
      begin
        repeat (PROBE_WRITE_DELAY) @(negedge axi_clk);
        axil_write(address, value, result);
      end
      begin
        repeat (offset) @(posedge core_clk_out);
        #(0.1);
        records.delete();
        records.push_back(dropped_record(lane));
        queue_records(records, PACK_SINGLE, 1'b0);
      end
    join
    if (result.response != OKAY)
      fail($sformatf("probe write 0x%03h: %s, expected OKAY", address, response_name(result.response)));
    if (result.accepted > start + (PROBE_WRITE_DELAY + 1.5) * AXI_PERIOD + 0.01
        || result.accepted < start + (PROBE_WRITE_DELAY + 1.5) * AXI_PERIOD - 0.01)
      abort($sformatf("probe write 0x%03h was not taken at once", address));
    repeat (SETTLE_CYCLES) @(posedge core_clk_out);
    if (window_last - first_cycle != offset + 2)
      abort($sformatf("lane %0d: probe record taken %0d core cycles into the probe, planned %0d", lane,
                      window_last - first_cycle, offset + 2));
  endtask

  task automatic overflow_probe(input int lane, input int offset, output bit kept);
    logic [31:0] value;
    logic [15:0] others;
    drop_against_write(lane, OVERFLOW, 32'h1 << lane, offset);
    read_register(OVERFLOW, value);
    others = ~(16'h1 << lane);
    if (value[31:16] != '0 || (value[15:0] & others) !== (expected_overflow & others))
      fail($sformatf("OVERFLOW %h after a clear of lane %0d, other flags expected %h", value, lane,
                     expected_overflow & others));
    kept = value[lane];
    expected_overflow[lane] = kept;
  endtask

  // Below the meeting the record is dropped before the clear, above it after.
  // The read is the first access after the clear.
  task automatic drops_probe(input int lane, input int offset, input int meeting);
    logic [31:0] value;
    int kept;
    string when;
    drop_against_write(lane, DROPS + 12'(4 * lane), $urandom(), offset);
    if (offset < meeting) begin
      kept = clear_drops(1'b0);
      when = "before";
    end
    else if (offset == meeting) begin
      kept = clear_drops(1'b1);
      when = "in";
    end
    else begin
      kept = clear_drops(1'b0) + 1;
      when = "after";
    end
    expected_drops[lane] = 0;
    window_model.drops_cleared(lane, kept);
    read_register(DROPS + 12'(4 * lane), value);
    if (value !== 32'(kept))
      fail($sformatf("lane %0d: DROPS %0d after a clear with a drop %s the clear's core cycle, expected %0d", lane,
                     value, when, kept));
  endtask

  // OVERFLOW keeps a flag set in the cycle of its clearing write, so the
  // first offset at which the flag survives puts the drop in that cycle. A
  // write to DROPS goes through the same crossing in the same number of
  // cycles, so it meets the drop at the same offset.
  task automatic find_meeting(input int lane, output int meeting);
    bit kept;
    int low;
    int high;
    int middle;
    low = 0;
    high = PROBE_SPAN - 1;
    overflow_probe(lane, low, kept);
    if (kept)
      abort($sformatf("lane %0d: the earliest probe drop came after the clear of its flag", lane));
    overflow_probe(lane, high, kept);
    if (!kept)
      abort($sformatf("lane %0d: the latest probe drop came before the clear of its flag", lane));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      overflow_probe(lane, middle, kept);
      if (kept)
        high = middle;
      else
        low = middle;
    end
    meeting = high;
  endtask

  task automatic run_drops_clear();
    word_t records[$];
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] cleared;
    logic [31:0] values[4];
    logic [3:0] strobes[4];
    int counts[LANES];
    int order[LANES];
    int probed[4];
    int meeting_of[4];
    int shifts[4];
    int planned[4];
    int lane;
    int other;
    int row;
    int meeting;
    int meetings;
    int dropped;
    bit kept;
    longint target;
    longint first_cycle;
    real started;
    power_up();

    // a different count in every lane, bit 8 set in some
    fill_lanes(records, 16'hffff);
    shuffle(records);
    queue_records(records, PACK_FULL, 1'b0);
    records.delete();
    for (lane = 0; lane < LANES; lane++) begin
      counts[lane] = 1 + 25 * lane + int'($urandom_range(0, 20));
      for (int index = 0; index < counts[lane]; index++)
        records.push_back(dropped_record(lane));
    end
    shuffle(records);
    queue_records(records, PACK_RANDOM);
    wait_idle();
    foreach (counts[index])
      if (expected_drops[index] != counts[index])
        abort($sformatf("lane %0d: the model counts %0d drops, planned %0d", index, expected_drops[index], counts[index]));
    check_core_registers();

    // writes beside DROPS leave the counts alone
    write_register(12'h03C, 32'hffff_ffff);
    write_register(12'h080, 32'hffff_ffff);
    write_register(SCRATCH, 32'h0000_ffff);
    expected_scratch = 32'h0000_ffff;
    begin
      axi_result_t ignored;
      axil_write(WINDOWS, 32'hffff_ffff, ignored);
    end
    check_core_registers();

    // Each lane is cleared alone, in random order, by any value and strobe.
    // The read right after is the first access after the clear.
    values = '{32'h0, 32'hffff_ffff, 32'h0000_ffff, $urandom()};
    strobes = '{4'hf, 4'h0, 4'h1, 4'h8};
    foreach (order[index])
      order[index] = index;
    order.shuffle();
    foreach (order[index]) begin
      lane = order[index];
      write_register(DROPS + 12'(4 * lane), values[index % 4], OKAY, strobes[index % 4]);
      expected_drops[lane] = 0;
      check_register(DROPS + 12'(4 * lane), 32'h0);
      check_core_registers();
    end

    // the clears left every flag set
    write_register(OVERFLOW, 32'hffff_ffff);
    expected_overflow = '0;
    check_core_registers();

    // a drop against a clear, in the first and last lanes and two others
    probed[0] = 0;
    probed[1] = LANES - 1;
    probed[2] = int'($urandom_range(1, LANES - 2));
    do
      probed[3] = int'($urandom_range(1, LANES - 2));
    while (probed[3] == probed[2]);
    records.delete();
    fill_lanes(records, 16'(1) << probed[0] | 16'(1) << probed[1] | 16'(1) << probed[2] | 16'(1) << probed[3]);
    shuffle(records);
    queue_records(records, PACK_FULL, 1'b0);
    wait_records(records.size());
    repeat (SETTLE_CYCLES) @(posedge core_clk_out);
    meetings = 0;
    foreach (probed[index]) begin
      lane = probed[index];
      find_meeting(lane, meeting);
      meeting_of[index] = meeting;
      $display("lane %0d: a probe record taken %0d core cycles in is dropped in the cycle of the clear", lane,
               meeting + 2);
      drops_probe(lane, meeting - 1, meeting);
      drops_probe(lane, meeting, meeting);
      drops_probe(lane, meeting + 1, meeting);
      overflow_probe(lane, meeting, kept);
      if (kept)
        meetings++;
      else
        fail($sformatf("lane %0d: the drop no longer met the clear of its flag", lane));
    end
    $display("%0d of %0d probed lanes had a drop in the cycle of a DROPS clear", meetings, $size(probed));
    if (meetings != $size(probed))
      fail("a drop did not meet a DROPS clear in every probed lane");

    // A clear at 0xFFFF against a drop. The probed lanes count to 0xFFFF
    // together. The first two are cleared with a drop in the clearing cycle,
    // the third with one a cycle before and the fourth a cycle after.
    records.delete();
    for (int index = 0; index < DROPS_MAX; index++)
      foreach (probed[slot])
        records.push_back(dropped_record(probed[slot]));
    queue_records(records, PACK_FULL, 1'b0);
    target = records_taken + records.size();
    started = $realtime;
    while (records_taken < target) begin
      @(posedge core_clk_out);
      if ($realtime - started > 150000.0)
        abort("the probed lanes stopped taking records");
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk_out);
    shifts = '{0, 0, -1, 1};
    planned = '{1, 1, 0, 1};
    meetings = 0;
    foreach (probed[index]) begin
      lane = probed[index];
      if (count_drops(expected_drops[lane], window_model.counted_drops(lane)) != DROPS_MAX)
        abort($sformatf("lane %0d: the model counts %0d drops, planned %0d", lane,
                        count_drops(expected_drops[lane], window_model.counted_drops(lane)), DROPS_MAX));
      check_register(DROPS + 12'(4 * lane), DROPS_MAX);
      drops_probe(lane, meeting_of[index] + shifts[index], meeting_of[index]);
      read_register(DROPS + 12'(4 * lane), value);
      if (value !== 32'(planned[index]))
        fail($sformatf("lane %0d: DROPS %0d after a clear at 0xFFFF with a drop %0d cycles from the clear's, expected %0d",
                       lane, value, shifts[index], planned[index]));
      overflow_probe(lane, meeting_of[index], kept);
      if (!kept)
        fail($sformatf("lane %0d: the drop no longer met the clear of its flag", lane));
      else if (shifts[index] == 0 && value === 32'(planned[index]))
        meetings++;
    end
    $display("%0d lanes cleared at 0xFFFF with a drop in the clearing cycle read 1", meetings);
    if (meetings != 2)
      fail("a clear at 0xFFFF did not meet a drop in two lanes");
    records.delete();
    queue_records(records, PACK_FULL);
    wait_idle();
    check_core_registers();

    // One long row keeps its lane dropping a record a cycle. The first
    // window saturates the count and ends, and the clear takes it from 0xFFFF
    // to 0.
    lane = int'($urandom_range(0, LANES - 1));
    row = 16 * int'($urandom_range(0, 127)) + lane;
    records.delete();
    for (int index = 0; index < ROW_ENTRIES_MAX + DROPS_MAX + 300; index++)
      records.push_back(random_record(row));
    queue_records(records, PACK_FULL);
    wait_idle(200000.0);
    if (expected_drops[lane] != DROPS_MAX)
      abort($sformatf("lane %0d: the model counts %0d drops, planned %0d", lane, expected_drops[lane], DROPS_MAX));
    check_core_registers();
    write_register(DROPS + 12'(4 * lane), 32'hffff_ffff);
    expected_drops[lane] = 0;
    check_register(DROPS + 12'(4 * lane), 32'h0);
    check_core_registers();

    // The second window counts to 0xFFFF again, which must hold while the
    // lane still drops, and is cleared at 0xFFFF in mid-stream.
    records.delete();
    for (int index = 0; index < ROW_ENTRIES_MAX + DROPS_MAX + 2000; index++)
      records.push_back(random_record(row));
    queue_records(records, PACK_FULL);
    target = records_taken + ROW_ENTRIES_MAX + DROPS_MAX;
    started = $realtime;
    while (records_taken < target) begin
      @(posedge core_clk_out);
      if ($realtime - started > 150000.0)
        abort("the long row stopped");
    end
    previous = 0;
    do begin
      read_register(DROPS + 12'(4 * lane), value);
      if (value < previous)
        fail($sformatf("lane %0d: the count fell from %0d to %0d", lane, previous, value));
      previous = value;
      if ($realtime - started > 150000.0)
        abort($sformatf("lane %0d: the count did not reach 0xFFFF", lane));
    end while (value != DROPS_MAX);
    check_register(DROPS + 12'(4 * lane), DROPS_MAX);
    first_cycle = core_cycle;
    write_register(DROPS + 12'(4 * lane), $urandom());
    read_register(DROPS + 12'(4 * lane), cleared);
    if (!window_open)
      abort("the long row ended before the clear was read");
    if (cleared == 0 || cleared > core_cycle - first_cycle)
      fail($sformatf("lane %0d: %0d drops counted within %0d core cycles of a clear at 0xFFFF", lane, cleared,
                     core_cycle - first_cycle));
    wait_idle(200000.0);
    dropped = closed[closed.size() - 1].records - closed[closed.size() - 1].pairs.size();
    read_register(DROPS + 12'(4 * lane), value);
    if (value < cleared || value > dropped - DROPS_MAX)
      fail($sformatf("lane %0d: %0d drops counted after a clear at 0xFFFF, expected %0d to %0d", lane, value,
                     cleared, dropped - DROPS_MAX));
    expected_drops[lane] = int'(value);
    check_core_registers();

    // The PLL held puts the core in reset, which clears the counts itself, so
    // what a refused write must leave alone is on the AXI side.
    lane = int'($urandom_range(0, LANES - 1));
    expected_core_period = 0.0;
    write_register(PLL_CTRL, 32'h1);
    core_reset_known = 1'b1;
    forget_core_state();
    repeat (20) @(posedge axi_clk);
    check_register(PLL_STATUS, 32'h6);
    write_register(DROPS + 12'(4 * lane), 32'hffff_ffff, SLVERR);
    check_register(DROPS + 12'(4 * lane), 32'h0, SLVERR);
    check_register(PLL_CTRL, 32'h1);
    check_register(PLL_CFG, pll_setting);
    check_register(PLL_STATUS, 32'h6);
    check_register(ID, ID_VALUE);
    write_register(PLL_CTRL, 32'h0);
    release_pll($realtime);
    wait_core_ready();
    check_register(DROPS + 12'(4 * lane), 32'h0);
    check_core_registers();

    // sys_rst_n falls while a clear waits for the core, and a second clear
    // comes in reset
    other = (lane + 1 + int'($urandom_range(0, LANES - 2))) % LANES;
    records.delete();
    fill_lanes(records, 16'(1) << lane | 16'(1) << other);
    for (int index = 0; index < 20; index++) begin
      records.push_back(dropped_record(lane));
      records.push_back(dropped_record(other));
    end
    queue_records(records, PACK_FULL, 1'b0);
    wait_records(records.size());
    repeat (SETTLE_CYCLES) @(posedge core_clk_out);
    core_reset_at_access(1'b1, 1'b1, DROPS + 12'(4 * lane));
    write_register(DROPS + 12'(4 * other), 32'hffff_ffff, SLVERR);
    hold_core_reset();
    check_register(PLL_CFG, pll_setting);
    wait_core_ready();
    check_register(DROPS + 12'(4 * lane), 32'h0);
    check_register(PLL_CFG, pll_setting);
    check_core_registers();

    // counting goes on after the reset
    records.delete();
    fill_lanes(records, 16'(1) << lane | 16'(1) << other);
    for (int index = 0; index < 7; index++)
      records.push_back(dropped_record(lane));
    for (int index = 0; index < 3; index++)
      records.push_back(dropped_record(other));
    queue_records(records, PACK_RANDOM);
    wait_idle();
    check_core_registers();
  endtask

  // SMALL WINDOWS ENDING IN THE LAST GROUPS
  localparam int SMALL_WINDOW_CYCLES = 3000;   // core cycles from tlast to the last beat of either stream

  function automatic void add_row(ref int rows[$], input int low, input int high);
    int row;
    bit taken;
    do begin
      row = int'($urandom_range(low, high));
      taken = 1'b0;
      foreach (rows[index])
        if (rows[index] == row)
          taken = 1'b1;
    end while (taken);
    rows.push_back(row);
  endfunction

  // One record in each row, rows in order, four records a beat. Nothing is
  // queued behind the window until both streams have given all of it,
  // because a later window would push out pairs that wait for it.
  task automatic small_window(input int rows[$], input string shape);
    word_t records[$];
    smb_expected window;
    longint pairs_before;
    longint offsets_before;
    int cycles;
    rows.sort();
    foreach (rows[index])
      records.push_back(random_record(rows[index]));
    pairs_before = pair_beats_taken;
    offsets_before = offset_beats_taken;
    queue_records(records, PACK_FULL);
    wait_closed(closed.size() + 1, shape);
    window = closed[closed.size() - 1];

    cycles = 0;
    while (pair_queue.size() > 0 || offset_queue.size() > 0) begin
      @(posedge core_clk_out);
      if (++cycles > SMALL_WINDOW_CYCLES)
        abort($sformatf("window %0d (%s): m_axis_nz gave %0d of %0d beats within %0d core cycles of tlast, m_axis_offset %0d of %0d%s",
                        window.number, shape, pair_beats_taken - pairs_before, window.pair_beats(), SMALL_WINDOW_CYCLES,
                        offset_beats_taken - offsets_before, OFFSET_BEATS,
                        offset_queue.size() > 0 ? "" : $sformatf(" (the last at %0d cycles)", window.offsets_last - window.insert_last)));
    end
    $display("window %0d (%s): %0d m_axis_nz beats, the last %0d core cycles after tlast", window.number, shape,
             pair_beats_taken - pairs_before, window.pairs_last - window.insert_last);
    if (pair_beats_taken - pairs_before != window.pair_beats())
      fail($sformatf("window %0d (%s): %0d m_axis_nz beats, expected %0d", window.number, shape,
                     pair_beats_taken - pairs_before, window.pair_beats()));
  endtask

  // Nine to twelve pairs whose last ones close group 126 or 127. The early
  // pairs sit in group 0 or spread over groups 0 to 125, and one to four
  // pairs are late. With group 127 last, late pairs may also fall in 126.
  task automatic last_group_windows();
    int rows[$];
    int late;
    string shape;
    drain_streams();

    rows = '{0, 1, 2, 3, 4, 5, 6, 7, 2041};
    small_window(rows, "rows 0 to 7 and 2041");

    for (int count = 9; count <= 12; count++)
      for (int group = 126; group <= 127; group++)
        for (int spread = 0; spread < 2; spread++) begin
          late = (count - 9 + 3 * spread) % 4 + 1;
          rows.delete();
          add_row(rows, 16 * group, 16 * group + 15);
          for (int index = 1; index < late; index++)
            add_row(rows, 16 * 126, 16 * group + 15);
          for (int index = late; index < count; index++)
            add_row(rows, 0, spread ? 16 * 126 - 1 : 15);
          shape = $sformatf("%0d pairs, %0d in group 0, %0d late up to group %0d", count, count - late, late, group);
          if (spread)
            shape = $sformatf("%0d pairs, %0d in groups 0 to 125, %0d late up to group %0d", count, count - late, late,
                              group);
          small_window(rows, shape);
        end
    check_core_registers();
  endtask

  task automatic run_last_groups();
    power_up();
    last_group_windows();
  endtask

  // OUTPUT RATE ON DENSE WINDOWS
  localparam int LIGHT_WINDOWS = 8;
  localparam int LANE_LAST_ROWS = 2;         // rows of four records that end a lane-last window
  localparam int RANDOM_RATE_WINDOWS = 2;
  localparam int FOUR_ROW_WINDOWS = 24;      // windows opening on four rows of four records
  localparam int MIXED_ROWS = 44;            // rows of one or two records after the rows of four
  localparam int FOUR_ROW_VARIANTS[5] = '{2, 3, 5, 6, 8};
  localparam int INPUT_RATE_WINDOWS = 20;
  localparam int LATE_GAP_WINDOWS = 200;

  // With the sinks always ready, every cycle between a window's first and
  // last m_axis_nz beat must carry a beat.
  task automatic check_pair_rate(input smb_expected window, input string shape);
    int beats;
    longint input_cycles;
    longint cycles;
    beats = window.pair_beats();
    input_cycles = window.insert_last - window.insert_first + 1;
    cycles = window.pairs_last - window.pairs_first + 1;
    $display("window %0d (%s): %0d records in %0d input cycles, %0d m_axis_nz beats over %0d cycles, %0d idle",
             window.number, shape, window.records, input_cycles, beats, cycles, window.pairs_idle);
    if (input_cycles != (window.records + 3) / 4)
      fail($sformatf("window %0d (%s): %0d input beats took %0d cycles, not one a cycle", window.number, shape,
                     (window.records + 3) / 4, input_cycles));
    if (window.pairs_idle != 0 || cycles != beats)
      fail($sformatf("window %0d (%s): m_axis_nz idle in %0d cycles between its first and last beat, %0d beats over %0d cycles",
                     window.number, shape, window.pairs_idle, beats, cycles));
  endtask

  task automatic rate_window(input int counts[ROWS], input bit in_order, input string shape);
    word_t records[$];
    if (in_order) begin
      for (int row = 0; row < ROWS; row++)
        for (int entry = 0; entry < counts[row]; entry++)
          records.push_back(random_record(row));
    end
    else
      rows_together(records, counts);
    queue_records(records, PACK_FULL);
    wait_idle();
    check_pair_rate(closed[closed.size() - 1], shape);
  endtask

  task automatic random_rate_window(input bit in_order);
    int counts[ROWS];
    foreach (counts[row])
      counts[row] = int'($urandom_range(1, 4));
    rate_window(counts, in_order, in_order ? "one to four a row, rows in order" : "one to four a row, rows shuffled");
  endtask

  // Two to four records in each of the first rows, then one record a row,
  // so that the stream starts on longer rows and then needs a new row from
  // the lanes for every pair.
  function automatic void light_counts(ref int counts[ROWS], input int heavy_rows);
    foreach (counts[row])
      counts[row] = row < heavy_rows ? int'($urandom_range(2, 4)) : 1;
  endfunction

  function automatic string light_shape(int heavy_rows, string order);
    return $sformatf("rows 0 to %0d two to four, one after, %s", heavy_rows - 1, order);
  endfunction

  // rows of four, of one or two, then of one
  function automatic void four_row_counts(ref int counts[ROWS], input int four_rows);
    foreach (counts[row])
      if (row < four_rows)
        counts[row] = 4;
      else if (row < four_rows + MIXED_ROWS)
        counts[row] = int'($urandom_range(1, 2));
      else
        counts[row] = 1;
  endfunction

  task automatic four_row_window(input int four_rows);
    int counts[ROWS];
    four_row_counts(counts, four_rows);
    rate_window(counts, 1'b1, $sformatf("rows 0 to %0d four, %0d to %0d one or two, one after, rows in order",
                                        four_rows - 1, four_rows, four_rows + MIXED_ROWS - 1));
  endtask

  // Rows shuffled, then some rows of one lane moved to the end with four
  // records each. A lane walks its rows once its own input has drained, so
  // this lane starts last.
  task automatic lane_last_window(input int lane, input int heavy_rows);
    word_t records[$];
    int counts[ROWS];
    bit last[ROWS];
    int chosen;
    string shape;
    light_counts(counts, heavy_rows);
    foreach (last[row])
      last[row] = 1'b0;
    chosen = 0;
    while (chosen < LANE_LAST_ROWS) begin
      int row;
      row = LANES * int'($urandom_range(0, ROWS / LANES - 1)) + lane;
      if (!last[row]) begin
        last[row] = 1'b1;
        counts[row] = 0;
        chosen++;
      end
    end

    rows_together(records, counts);
    foreach (last[row])
      if (last[row])
        for (int entry = 0; entry < 4; entry++)
          records.push_back(random_record(row));
    queue_records(records, PACK_FULL);
    wait_idle();
    shape = $sformatf("rows shuffled, the last %0d records to lane %0d", 4 * LANE_LAST_ROWS, lane);
    check_pair_rate(closed[closed.size() - 1], light_shape(heavy_rows, shape));
  endtask

  // Group g takes its rows' counts from pattern g mod 3, 4,270 records in all.
  // Then rows of one to four records at random, rows in order and shuffled,
  // fixed first rows, the same count in every row, light windows, light
  // windows that end in each lane, and more random rows. Last, windows that
  // open on rows of four records and go on with rows of one or two.
  task automatic dense_windows();
    int patterns[3][16];
    int first_rows[32];
    int counts[ROWS];
    int total;
    patterns = '{'{2, 2, 2, 1, 1, 1, 3, 4, 1, 2, 3, 3, 4, 4, 1, 2},
                 '{1, 3, 2, 3, 2, 3, 2, 3, 3, 2, 1, 3, 1, 1, 1, 3},
                 '{1, 3, 3, 1, 1, 2, 4, 1, 1, 1, 2, 3, 1, 3, 2, 1}};
    drain_streams();

    total = 0;
    foreach (counts[row]) begin
      counts[row] = patterns[(row / 16) % 3][row % 16];
      total += counts[row];
    end
    if (total != 4270)
      abort($sformatf("the three patterns give %0d records, planned 4270", total));
    rate_window(counts, 1'b1, "three patterns");

    for (int index = 0; index < 4; index++)
      random_rate_window(index < 2);

    // The first 32 rows take the counts below and every later row four
    // records, 8,144 in all.
    first_rows = '{3, 1, 1, 3, 2, 4, 1, 2, 4, 1, 3, 3, 3, 2, 4, 2,
                   3, 3, 2, 3, 1, 3, 2, 3, 4, 4, 3, 1, 4, 2, 2, 1};
    total = 0;
    foreach (counts[row]) begin
      counts[row] = row < 32 ? first_rows[row] : 4;
      total += counts[row];
    end
    if (total != 8144)
      abort($sformatf("the first 32 rows and four a row after give %0d records, planned 8144", total));
    rate_window(counts, 1'b1, "32 fixed rows, then four a row");

    // same count in every row
    for (int count = 1; count <= 4; count++) begin
      foreach (counts[row])
        counts[row] = count;
      rate_window(counts, 1'b1, $sformatf("%0d a row, rows in order", count));
    end

    // light windows, 8 and 16 heavy rows in turn
    for (int index = 0; index < LIGHT_WINDOWS; index++) begin
      int heavy_rows;
      heavy_rows = index % 2 == 0 ? 8 : 16;
      light_counts(counts, heavy_rows);
      if (index % 4 < 2)
        rate_window(counts, 1'b1, light_shape(heavy_rows, "rows in order"));
      else
        rate_window(counts, 1'b0, light_shape(heavy_rows, "rows shuffled"));
    end
    for (int lane = 0; lane < LANES; lane++)
      lane_last_window(lane, lane % 2 == 0 ? 8 : 16);

    for (int index = 0; index < RANDOM_RATE_WINDOWS; index++)
      random_rate_window(index % 2 == 0);

    // The first 32 rows take the counts below and every later row one
    // record, 2,071 in all.
    first_rows = '{4, 4, 4, 4, 1, 2, 1, 2, 2, 2, 1, 1, 1, 1, 1, 2,
                   1, 2, 1, 1, 2, 1, 1, 2, 2, 1, 1, 2, 1, 1, 2, 1};
    total = 0;
    foreach (counts[row]) begin
      counts[row] = row < 32 ? first_rows[row] : 1;
      total += counts[row];
    end
    if (total != 2071)
      abort($sformatf("the first 32 rows and one a row after give %0d records, planned 2071", total));
    rate_window(counts, 1'b1, "32 fixed rows, then one a row");

    // Rows of one or two are drawn at random, so many windows are run to
    // catch a start that fails in only one window in ten.
    for (int index = 0; index < FOUR_ROW_WINDOWS; index++)
      four_row_window(4);
    foreach (FOUR_ROW_VARIANTS[index])
      four_row_window(FOUR_ROW_VARIANTS[index]);
    check_core_registers();
  endtask

  // BACKLOG WINDOWS
  // Shuffled windows with one row of four records in each group and one in
  // every other row. Their counts and row order come from the bench's own
  // generator with the fixed seeds below, so they are the same whatever the
  // run's seed. Each one idles on m_axis_nz soon after its first beat if the
  // window start waits for only one of the last two stages' input buffers to
  // fill. The first two idle when the start waits for u_pair6's buffer alone,
  // the last two when it waits for u_pair7's.
  localparam int unsigned BACKLOG_SEEDS[4] = '{32'h5b89f596, 32'h364287d6, 32'hb0d69c31, 32'h65b69749};

  function automatic int next_draw(ref int unsigned state, input int range);
    state = state * 32'd1664525 + 32'd1013904223;
    return int'((64'(state) * 64'(range)) >> 32);
  endfunction

  task automatic backlog_window(input int unsigned seed);
    word_t records[$];
    int counts[ROWS];
    int order[ROWS];
    int unsigned state;
    state = seed;

    for (int group = 0; group < ROWS / LANES; group++) begin
      int four_lane;
      four_lane = next_draw(state, LANES);
      for (int lane = 0; lane < LANES; lane++)
        counts[LANES * group + lane] = lane == four_lane ? 4 : 1;
    end

    foreach (order[index])
      order[index] = index;
    for (int index = ROWS - 1; index > 0; index--) begin
      int other;
      int swap;
      other = next_draw(state, index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    foreach (order[index])
      for (int entry = 0; entry < counts[order[index]]; entry++)
        records.push_back(random_record(order[index]));
    queue_records(records, PACK_FULL);
    wait_idle();
    check_pair_rate(closed[closed.size() - 1],
                    $sformatf("one row of four in each group, other rows one, rows shuffled by seed %h", seed));
  endtask

  task automatic backlog_windows();
    foreach (BACKLOG_SEEDS[index])
      backlog_window(BACKLOG_SEEDS[index]);
    check_core_registers();
  endtask

  task automatic run_dense_rate();
    power_up();
    dense_windows();
  endtask

  // rows of four in lanes 12 to 15
  task automatic input_rate_windows();
    int counts[ROWS];
    drain_streams();
    for (int index = 0; index < INPUT_RATE_WINDOWS; index++) begin
      foreach (counts[row])
        counts[row] = row % LANES >= 12 ? 4 : int'($urandom_range(1, 2));
      rate_window(counts, 1'b0, "lanes 12 to 15 four a row, other lanes one or two, rows shuffled");
    end
    check_core_registers();
  endtask

  task automatic run_input_rate();
    power_up();
    input_rate_windows();
  endtask

  // one row of four in each group
  task automatic late_gap_windows();
    int counts[ROWS];
    drain_streams();
    for (int index = 0; index < LATE_GAP_WINDOWS; index++) begin
      for (int group = 0; group < ROWS / LANES; group++) begin
        int four_lane;
        four_lane = int'($urandom_range(0, LANES - 1));
        for (int lane = 0; lane < LANES; lane++)
          counts[LANES * group + lane] = lane == four_lane ? 4 : 1;
      end
      rate_window(counts, 1'b0, "one row of four at a random lane in each group, other rows one, rows shuffled");
    end
  endtask

  task automatic run_late_gaps();
    power_up();
    late_gap_windows();
  endtask

  // PLL SETTINGS AGAINST ITS RELEASE
  localparam logic [31:0] PLL_CFG_800 = 32'h0000_0210;
  localparam logic [31:0] PLL_CFG_700 = 32'h0000_020E;
  localparam int RELEASE_STEPS = 33;       // quarter axi_clk cycles from 2 before to 6 after
  localparam int RELEASE_PHASES = 4;       // quarter axi_clk cycles of the release after an edge
  localparam int RELEASE_EDGES_MIN = 16;   // core_clk_out edges that a case must see
  localparam real RELEASE_SKEW = 0.02;     // ns

  bit release_edges_on = 1'b0;
  real release_edges[$];

  always @(posedge core_clk_out)
    if (release_edges_on)
      release_edges.push_back($realtime);

  function automatic real step_offset(int step);
    return 0.25 * real'(step) - 2.0;
  endfunction

  // The AXI side sees sys_rst_n through a synchronizer, so the write that
  // sets PLL_CFG waits a few axi_clk cycles after the fall.
  task automatic hold_pll_with(input logic [31:0] setting);
    start_core_reset();
    repeat (4) @(posedge axi_clk);
    write_register(PLL_CFG, setting);
    pll_setting = setting;
    if ($realtime < reset_fell + SYS_RESET_NS)
      #(reset_fell + SYS_RESET_NS - $realtime);
  endtask

  task automatic release_pll_recorded();
    release_edges.delete();
    release_edges_on = 1'b1;
    end_core_reset();
  endtask

  // Every core_clk_out period from the release on must be the one that
  // PLL_CFG reads back, so a setting that moved while the PLL ran shows as a
  // change of period even where the PLL model does not stop the run.
  function automatic void check_release_periods(input logic [31:0] setting, input string what);
    real expected;
    real period;
    release_edges_on = 1'b0;
    expected = core_period_of(setting);
    if (release_edges.size() < RELEASE_EDGES_MIN) begin
      fail($sformatf("%s: %0d core_clk_out edges after the release, expected at least %0d", what,
                     release_edges.size(), RELEASE_EDGES_MIN));
      return;
    end
    for (int index = 1; index < release_edges.size(); index++) begin
      period = release_edges[index] - release_edges[index - 1];
      if (period > expected + 0.01 || period < expected - 0.01) begin
        fail($sformatf("%s: core_clk_out period %0.4f ns at %0.1f ns after the release, expected %0.4f ns for PLL_CFG %h",
                       what, period, release_edges[index] - pll_released, expected, setting));
        return;
      end
    end
  endfunction

  // A write of 0x210 is presented on AW and W together in the cycle after
  // edge E and taken at the next edge. sys_rst_n rises at E plus the step's
  // offset, 20 ps late so that it never meets an edge. Refused, PLL_CFG
  // keeps 0x211. Accepted, it reads 0x210 and the PLL must have started
  // there. A write answered well before the release must be accepted.
  task automatic release_against_write(input int step);
    axi_result_t result;
    logic [31:0] value;
    logic [31:0] expected;
    string what;
    what = $sformatf("PLL_CFG write presented at an edge, sys_rst_n released %0.2f axi_clk cycles from it",
                     step_offset(step));
    hold_pll_with(PLL_CFG_RESET);

    @(posedge axi_clk);
    fork
      begin
        repeat (2) @(posedge axi_clk);
        axil_write(PLL_CFG, PLL_CFG_800, result);
      end
      begin
        #(AXI_PERIOD * (2.0 + step_offset(step)) + RELEASE_SKEW);
        release_pll_recorded();
      end
    join
    repeat (8) @(posedge axi_clk);
    read_register(PLL_CFG, value);

    $display("%s: %s, PLL_CFG %h", what, response_name(result.response), value);
    expected = result.response == OKAY ? PLL_CFG_800 : PLL_CFG_RESET;
    if (result.response != OKAY && result.response != SLVERR)
      fail($sformatf("%s: %s, expected OKAY or SLVERR", what, response_name(result.response)));
    else if (result.response != OKAY && step_offset(step) >= 4.0)
      fail($sformatf("%s: %s, expected OKAY in reset", what, response_name(result.response)));
    else if (value !== expected)
      fail($sformatf("%s: answered %s, PLL_CFG reads %h, expected %h", what, response_name(result.response), value,
                     expected));
    pll_setting = value;
    check_release_periods(value, what);
  endtask

  // PLL_CFG holds 0x20E from a write in reset. sys_rst_n rises at a phase
  // after an axi_clk edge, and axi_rst_n is low for its shortest time from
  // the step's offset on. PLL_CFG may end at 0x20E or at its reset value,
  // but the PLL must run at what it reads.
  task automatic release_against_axi_reset(input int phase, input int step);
    logic [31:0] value;
    real release_at;
    string what;
    what = $sformatf("axi_rst_n %0.2f axi_clk cycles from a release %0.2f cycles after an edge", step_offset(step),
                     0.25 * real'(phase));
    hold_pll_with(PLL_CFG_700);

    @(posedge axi_clk);
    release_at = AXI_PERIOD * (3.0 + 0.25 * real'(phase)) + RELEASE_SKEW;
    fork
      begin
        #(release_at);
        release_pll_recorded();
      end
      begin
        #(release_at + AXI_PERIOD * step_offset(step));
        start_axi_reset();
        #(AXI_RESET_CYCLES * AXI_PERIOD);
        axi_rst_n = 1'b1;
      end
    join
    read_register(PLL_CFG, value);
    check_register(PLL_CTRL, 32'h0);
    repeat (8) @(posedge axi_clk);

    $display("%s: PLL_CFG %h", what, value);
    if (value !== PLL_CFG_700 && value !== PLL_CFG_RESET)
      fail($sformatf("%s: PLL_CFG reads %h, expected %h or %h", what, value, PLL_CFG_700, PLL_CFG_RESET));
    pll_setting = value;
    check_release_periods(value, what);
  endtask

  // After a sweep the PLL locks at its last setting and the core must work there.
  task automatic finish_release_sweep();
    wait_core_ready();
    check_register(PLL_CFG, pll_setting);
    repeat (50) @(posedge core_clk_out);
    queue_random_window(400, PACK_FULL);
    wait_idle();
    check_core_registers();
  endtask

  // Each case pulls sys_rst_n low itself, so a sweep needs only the AXI side
  // out of reset and no window in flight.
  task automatic write_release_sweep();
    drain_streams();
    for (int step = 0; step < RELEASE_STEPS; step++)
      release_against_write(step);
    finish_release_sweep();
  endtask

  task automatic reset_release_sweep();
    drain_streams();
    for (int phase = 0; phase < RELEASE_PHASES; phase++)
      for (int step = 0; step < RELEASE_STEPS; step++)
        release_against_axi_reset(phase, step);
    finish_release_sweep();
  endtask

  task automatic run_pll_write_release();
    power_up();
    write_release_sweep();
  endtask

  task automatic run_pll_reset_release();
    power_up();
    reset_release_sweep();
  endtask

  // SECOND UPSTREAM VISITS
  // Each block of four groups aims at one stage p of 1 to 7. The stage takes
  // the third group's upstream run from part way into a full beat to its end,
  // alone in the short beat after it, and its own light rows leave room for a
  // second upstream visit in that cycle, which must take nothing.
  localparam int SECOND_VISIT_WINDOWS = 4;

  task automatic second_visit_windows();
    int counts[ROWS];
    drain_streams();
    for (int index = 0; index < SECOND_VISIT_WINDOWS; index++) begin
      word_t records[$];
      smb_expected window;
      foreach (counts[row])
        counts[row] = $urandom_range(0, 3) == 0 ? 0 : int'($urandom_range(1, 4));

      for (int block = 0; block < ROWS / 64; block++) begin
        int first_row;
        int lanes;
        int held;
        int upstream;
        first_row = 64 * block;
        lanes = 2 * int'($urandom_range(1, 7));

        // first group empty up to the stage
        for (int lane = 0; lane < lanes + 2; lane++)
          counts[first_row + lane] = 0;

        // upstream lanes empty in the rest
        for (int group = 1; group < 4; group++)
          for (int lane = 0; lane < lanes; lane++)
            counts[first_row + 16 * group + lane] = 0;

        // entries held by the stage
        held = int'($urandom_range(1, 2));
        counts[first_row + 16 + lanes] = int'($urandom_range(0, held));
        counts[first_row + 16 + lanes + 1] = held - counts[first_row + 16 + lanes];

        // upstream entries of the third group
        upstream = lanes > 2 && $urandom_range(0, 1) ? 9 : 5;
        while (upstream > 0) begin
          int row;
          row = first_row + 32 + int'($urandom_range(0, lanes - 1));
          if (counts[row] < 4) begin
            counts[row]++;
            upstream--;
          end
        end

        // light rows of the stage
        counts[first_row + 32 + lanes] = 0;
        counts[first_row + 32 + lanes + 1] = held == 1 ? int'($urandom_range(0, 1)) : 0;
      end

      rows_together(records, counts);
      queue_records(records, PACK_FULL);
      wait_idle();
      window = closed[closed.size() - 1];
      $display("window %0d (second upstream visits): %0d records, %0d m_axis_nz beats", window.number, window.records,
               window.pair_beats());
    end
    check_core_registers();
  endtask

  task automatic run_second_visits();
    power_up();
    second_visit_windows();
  endtask

  // CLOCKS
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      ref_period = period;
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  initial
    forever #(AXI_PERIOD / 2.0) axi_clk = ~axi_clk;

  // MAIN
  initial begin
    string test;
    int seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Both resets fall at time 0 rather than start low, so that every reset
    // synchronizer sees an edge from whatever state it starts in.
    sys_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    forget_core_state();
    closed.delete();
    $display("test %s, seed %0d, ref_clk %0.3f ns", test, seed, ref_period);
    case (test)
      "workload": run_workload();
      "shuffled": run_shuffled();
      "same_row": run_same_row();
      "overflow": run_overflow();
      "reuse": run_reuse();
      "backpressure": run_backpressure();
      "windows": run_windows();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "drops_clear": run_drops_clear();
      "last_groups": run_last_groups();
      "dense_rate": run_dense_rate();
      "input_rate": run_input_rate();
      "late_gaps": run_late_gaps();
      "pll_write_release": run_pll_write_release();
      "pll_reset_release": run_pll_reset_release();
      "second_visits": run_second_visits();
      default: abort($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge axi_clk);
    $display("%0d windows closed, %0d records, %0d pair beats, %0d offset beats, %0d core cycles",
             closed.size(), records_taken, pair_beats_taken, offset_beats_taken, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
